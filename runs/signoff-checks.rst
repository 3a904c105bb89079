Project checks at sign-off
==========================

The project's own checks ran with ``make checks`` in the release run
(``release.rst``), on the routed netlists of runs R3 and T10, with the
parasitics that the sign-off runs extracted. The kit has one set of
extraction rules, so the slow corner's parasitics serve every corner. The
BIST and scan shift sections below were first run on R2 and T8 and gave the
same figures in the release run. ``make checks-bad`` then refused every bad
case on the same build:

.. code-block:: text

   checks-bad: PASS, every check refused its bad case

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain
     - PASS: partition 8 chains, longest 227; top 48 chains, longest 246, every chain returning its pattern after exactly its length
   * - Four-state simulation after a 40 ns reset, RTL and netlist
     - PASS: no control output and no memory enable unknown
   * - SLVT share
     - PASS: partition 2.3%, top 0.0%
   * - Flat timing, top with four partitions, routed parasitics
     - PASS, see below
   * - BIST session from APB on the routed flat netlist
     - PASS: all 14 memories pass in 2,646 core cycles, each planted fault shows in its own bit alone, and a core reset aborts a session, see below
   * - Memories inert during scan shift, routed flat netlist
     - PASS: 14 macros, no enable active at any of 2,400 clock edges each, see below
   * - Clock tree across both levels
     - PASS: every class of sinks clocked, worst transition 46.3 ps at the typical corner against 60 ps (``flat-clock.rst``)
   * - Crosstalk bound, coupling twice for setup and none for hold
     - PASS: setup +4.8 ps at slow, hold +3.6 ps at fast; no SI analysis was run (``flat-clock.rst``)
   * - Clock slew at every pin of the tree
     - not written: no SDC sets ``set_max_transition -clock_path``

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +29.3
     - +26.8
     - +400.1
     - +7.5
   * - mbist
     - +29.3
     - +26.8
     - +400.1
     - +7.5
   * - shift
     - +4,993.0
     - +34.2
     - +5,234.4
     - +10.5

The first flat run stopped on its own check that the parasitics match the
netlists:

.. code-block:: text

   flat_timing: FAIL, the parasitics do not match the netlists: Warning 1653:
   build/checks/timing/flat_slow.spef line 837, apb_paddr[10]:8 not connected to net apb_paddr[11].

The script that joins the two levels' parasitics grounds each coupling
capacitor at its own net's node, and took the first node of the line as that
node. The extractor writes either node first (``*4:8 *5:10`` in net ``*5``),
so a node of the neighbouring net was kept. The script now picks the node
that belongs to the net, and the run passed as above.

An earlier flat run on a routed snapshot of the top, before its ECO stage
repaired hold to 12 ps, read -3.5 ps of hold at the fast corner on input
ports, where the port delay counts from a partition register in the flat
view. On R2 and T8 the fast-corner hold was +5.4 ps, within the 6 ps that
the partition keeps for flat timing; in the release run, with the partitions'
clocks balanced to the spine, it is +7.5 ps.

Mbist mode has the same constraints as func, so its figures are the same.

BIST session
------------

``make bist-check`` simulates the routed flat netlist (the top with the
partition under its four instances) with cell models from the kit's
Liberty views and behavioural models of the three macros. The core clock
runs at 1.111 ns and ``pclk`` at 10 ns, with its edges 0.37 ns after those of
the core clock, and the core ports stay idle. Each run writes START over APB
and polls BIST_STATUS until DONE.

The session length is counted in core clock cycles, from the ``pclk`` edge
that completes the START write (``apb_psel``, ``apb_penable``, ``apb_pwrite``
and ``apb_pready`` high) to the rise of ``bist_done``. It is 2,646 cycles
against the limit of 20,000. Beside the session in the core domain, it
covers the crossings of the request and the result between the two clocks.
The core domain's share alone was not measured.

A fault run names a memory with ``+memory_fault``, and its model then reads
bit 0 of word 5 as 1. The abort run plants the same fault in ``u_bank_b1``
and pulls ``rst_n`` low for 40 ns about 1,200 core cycles into the session,
so that a zero result after the abort cannot come from clean memories. It
then starts a second session, which must run to its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - BIST_STATUS
     - BIST_RESULT
     - Session (clk cycles)
   * - clean
     - none
     - 0x02
     - 0x00000000
     - 2,646
   * - fault
     - ``u_bank_b1``
     - 0x06
     - 0x00000008
     - 2,646
   * - fault
     - ``u_scale_b``
     - 0x06
     - 0x00000020
     - 2,646
   * - fault
     - ``u_partition_se`` ``u_accumulator1``
     - 0x06
     - 0x00002000
     - 2,646
   * - abort, core reset 1,215 cycles after the START write
     - ``u_bank_b1``
     - 0x12
     - 0x00000000
     - n/a
   * - second session after the abort
     - ``u_bank_b1``
     - 0x06
     - 0x00000008
     - 2,646

.. code-block:: text

   bist_netlist: core reset asserted 1215 core cycles after the START write
   bist_netlist: DONE read 1277 core cycles after the start, BIST_STATUS 00000012
   bist_netlist: BIST_RESULT 00000000
   bist_netlist: aborted, BUSY low with DONE and ABORTED set, BIST_RESULT zero

``make bist-check-bad`` faults both accumulators of ``u_partition_sw`` and
expects a clean result. The check refuses it with BIST_RESULT 0x00000c00.

Three of the 14 fail bits were seen set by the check, one of each macro
type, and bits 10 and 11 by its bad case. The stuck bit is the only fault model, and the core reset was applied
at one point of the session only. A core reset in the last cycles, after the
session has ended in the core domain but before DONE is set, was not run on
the netlist.

Memories in scan shift
----------------------

``make shift-inert-check`` runs the same flat netlist through three episodes,
each from a reset of both domains:

- random loads and micro-ops for 408 core cycles;
- a BIST session up to the first core cycle at which all 14 memories are
  enabled;
- a BIST session for a random 507 core cycles.

Then ``scan_en`` and ``test_mode`` rise together half a core period before a
rising edge, the core clock slows to the 10 ns shift clock, and every one of
the 48 chains takes random bits for 800 cycles (the longest is 246 flops).
A probe bound to every macro instance samples its enable pins at each rising
edge of its own clock pins: ``ce_in`` of ``fakeram7_64x256`` and
``fakeram7_256x32``, which enables both reads and writes, and ``ren_in`` and
``wen_in`` of ``fakeregfile_128x64``. Any value other than 0, the first edge
after ``scan_en`` rises included, fails the check, and so do fewer than 14
macros found or a macro that saw no edge.

.. list-table::
   :header-rows: 1

   * - Episode
     - Memories enabled as ``scan_en`` rose
     - Enables active in shift
   * - traffic
     - 4 of 14
     - none
   * - BIST, every memory enabled
     - 14 of 14
     - none
   * - BIST, random entry
     - 10 of 14
     - none

Every macro was checked at 2,400 edges, on each of ``ren_in`` and ``wen_in``
for the accumulators. ``make shift-inert-check-bad`` ties ``ce_in`` of
``u_bank_a0.u_sram`` high in a copy of the routed top netlist, and the check
refuses it:

.. code-block:: text

   shift_inert: FAIL, u_bank_a0.u_sram ce_in active at edge 1 of the shift (traffic)
   shift_inert: u_bank_a0.u_sram, 2400 ce_in edges, 2400 active

The traffic episode took only one micro-op and two load beats. That MMA
reads B bank 0 for its whole pass, and the next beat, for B bank 0, waits
for the pass to end, as does the next MMA. The enables before the scan
gating are not observed in shift, so the run shows how often the gating was
needed only at the first edge. The simulator's random two-state start was not used, and the state in
shift comes from the stimulus and the shifted data. The simulation has no
delays, and the timing of ``scan_en`` is left to the shift mode of the flat
timing check.
