Partition routing and sign-off
==============================

Runs R1 and R2 took ``mxu_partition`` from its clock tree through global
route, detailed route, fill and GDS, and wrote the hand-off views from the
routed layout: the abstract LEF, and timing views at the slow, typical and
fast corners, each written in a session of its own from the constraints
without the driving cell. Both runs used 8 router threads, and each took
under a minute from the clock tree to the views.

Global route was judged first. The first routes overflowed 2,179 tracks on
308 gcell edges, and the router's own rounds cleared them all. The tightest
gcell was at 85% of what detailed routing can fill, and the worst setup
slack was +25 ps before the repair on routed wires, so the run went on to
detailed routing, which ended with no violation.

R1: the first routed partition
------------------------------

The first sign-off run found three faults of the flow and one of the
configuration.

``u_accumulator0`` had its ``rclk`` and ``wclk`` joined to a leaf behind a
clock gate. The flow hangs the accumulators on the register tree after the
tree is built, and chose the nearest leaf whose net name held the root's
name, which every tree net does. Equivalence showed it:

.. code-block:: text

   FAIL  equiv   5 of 6 items passed
         fail macros: 2 of 292 macro inputs differ from the synthesised netlist:
              u_accumulator0.u_sram/rclk, u_accumulator0.u_sram/wclk
   FAIL  rtl     4 of 6 items passed
         error registers: 355 of 1811 registers' next states are undecided

The same leaf then carried both macro clock pins (25 fF each) beside its
registers, and its edges slowed:

.. code-block:: text

   FAIL  clocks  12 of 15 items passed
         fail slew/func/TT: 123.13 ps (at most 60), u_accumulator0.bist_check$_SDFF_PP0_/CLK; 9 of 1810 pins over

Each accumulator draws 3 mW through 45 M4 rails that only one or two core
M5 columns cross, since the macro is 8.4 um wide and the columns stand
5.4 um apart:

.. code-block:: text

   FAIL  ir      0 of 2 items passed
         fail drop/VDD: 0.64657 % (at most 0.6), 4.53 mV at u_accumulator1.u_sram

The ``test_mode`` pin is not read inside the partition, because its reset
comes synchronously from the spine, where test mode bypasses the
synchronizers. The structure check needs that listed.

Gate-level simulation failed too, on the synthesized netlist as much as on
the routed one, so not through the layout. The top's assertion on the first
phase-1 beat to the southern partitions fired at 1 ns from the all-ones
start state, before the reset had cleared its flag, and the BIST fault run
on ``u_partition_se.u_accumulator1`` read ``BIST_STATUS`` 2 where 6 was
expected.

R2: the fixes
-------------

The macro clocks now follow the tree back from a leaf through buffers alone
to the root, so no gated leaf can take a macro. Each macro gets a buffer of
its own, driven from the same net as the chosen leaf buffer, which keeps
the macro at the registers' latency and takes its load off the leaf. The
accumulators' macro grid got M5 columns of its own at a 1.8 um pitch, joined
to the M4 rails below and the M6 straps above. ``test_mode`` is listed as
an unread input with its reason. The checks that these touch were run again
on their own:

.. code-block:: text

   PASS  equiv   6 of 6 items passed
   PASS  rtl     7 of 7 items passed
   PASS  ir      2 of 2 items passed
   PASS  clocks  15 of 15 items passed
   PASS  drc     3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Worst setup slack, flow, after routing
     - +22.9 ps
     - +18.3 ps
   * - Worst hold slack, flow, after routing
     - +7.4 ps
     - +7.7 ps
   * - Global route overflow after its rounds
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup slack, sign-off (SS)
     - +31.5 ps
     - +29.3 ps
   * - Hold slack, sign-off (FF)
     - +7.2 ps
     - +7.5 ps
   * - Clock skew, sign-off
     - 75.9 ps
     - 24.1 ps
   * - Clock slew at TT, worst pin
     - 123.1 ps
     - 24.7 ps
   * - IR drop, worst rail
     - 0.647%
     - 0.298%
   * - Placed cells
     - 22,971
     - 22,944
   * - Cell area, utilization
     - 2,945 um2, 56.2%
     - 2,952 um2, 56.3%
   * - Wire length
     - 107,211 um
     - 106,695 um
   * - DRC beyond stock markers
     - 0
     - 0

Full sign-off of R2
-------------------

After the RTL's assertions were armed only behind a held reset, which left
the partition's netlist unchanged, the whole sign-off ran again on R2 and
its figures were recorded in the run table of the sign-off command:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mxu_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The run took 13.5 minutes with four jobs. It was run once more after the GDS
merge stopped writing a time stamp into the file, so that a rebuilt layout
gives the same GDS as the one that passed, which the top's sign-off compares.
That run passed with the same figures. Power on the top's workload is
24.1 mW, of which the two accumulators take 16.0 mW.

What is left
------------

Hold at the fast corner is repaired to 6 ps beyond the uncertainty, as the
budget asks, and sign-off reads +7.5 ps. Flat timing across both levels was
not run here. The views carry the routed clock latency (171 ps mean at the
slow corner), which the top's tree is balanced to. The worst setup path is
still the lane's ``aligned_shift`` to ``sum_magnitude`` stage, at +18 ps in
the flow and +29 ps at sign-off, so it is the first stage to pipeline if the
lane grows.
