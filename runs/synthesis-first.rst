First synthesis of each level
=============================

Runs S1 to S3 synthesized each level at full size at the slow corner, with
the LVT, RVT and SLVT libraries offered and clock gates instantiated in the
RTL. The partition was synthesized alone, and the top with the partition as a
hardened block read from its placed timing view.

S1: partition, first RTL
------------------------

The first partition RTL gave 21,977 cells and missed the 1,111 ps clock by
328 ps by the synthesis tool's own layout estimate. The worst paths were the
lane's align-and-sum stage (``aligned_shift`` to ``sum_magnitude``) and its
decode-and-multiply stage, which each held two stages' worth of logic. To
close the gap the tool had mapped 42.1% of the cells to SLVT, over the
specification's 35%.

S2: partition, lane restructured
--------------------------------

The lane now reduces the eight aligned products in carry-save form and
resolves the sum and the sum less one side by side, so that the magnitude
of a negative sum needs no second carry chain, and the shift amount is
computed in the multiply stage. Synthesis also prices the leaky flavours at
0.2 instead of its default, so that SLVT is used only where it buys slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Cells
     - 21,977
     - 20,523
   * - Registers
     - not kept
     - 1,810
   * - Estimated worst setup slack
     - -328 ps
     - +1 ps
   * - SLVT share
     - 42.1%
     - 6.7%

S3: top
-------

The spine gave 10,526 cells with 3,773 registers and met the clock by 3 ps
by the same estimate, with no SLVT. The plain path report without the
buffering of high-fanout nets reads -279 ps, on the core reset's fanout,
which placement buffers.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesis (S2, S3)
     - Placement (P2, T1)
   * - Partition
     - 25,000
     - 20,523
     - 21,862
   * - Spine
     - 14,000
     - 10,526
     - 17,604
   * - Total, four partitions
     - 114,000
     - 92,618
     - 105,052

``LANE_ELEMENTS`` stays at 4, the top of its accepted range, which gives the
largest design and the only setting that meets the 1,024-cycle pass. The
design comes out 8% under the planned 114,000 placed cells, before the clock
trees and hold buffers.
