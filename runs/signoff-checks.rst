Project checks at sign-off
==========================

The project's own checks ran with ``make checks`` on the routed netlists of
runs R2 and T8, with the parasitics that the sign-off runs extracted. The
kit has one set of extraction rules, so the slow corner's parasitics serve
both corners.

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
     - PASS: all 14 memories pass, done 2,670 core cycles after the start; with ``+memory_fault=u_bank_b1`` BIST_RESULT reads 0x00000008 and nothing else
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
     - +391.4
     - +5.4
   * - mbist
     - +29.3
     - +26.8
     - +391.4
     - +5.4
   * - shift
     - +5,020.3
     - +37.3
     - +5,242.8
     - +12.5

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
view. The fast-corner hold of +5.4 ps here is within the 6 ps that the
partition keeps for flat timing, on the same kind of path.

Mbist mode has the same constraints as func, so its figures are the same.
No check shows that the SRAMs stay inert during shift; the four-state run
watches the memory enables in functional mode only.
