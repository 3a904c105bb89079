Partition placement
===================

Runs P1 and P2 placed ``mxu_partition`` alone on its designed floorplan:
76.4 x 86.9 um at 51.7% utilization, the two accumulator macros against the
west edge with their pins facing the lanes, and all 322 pins on the east
edge. Flops were swapped for scan flops after the floorplan and stitched
into eight chains of 226 or 227 flops after a first global placement.

P1: the first netlist
---------------------

Placement gave a worst setup slack of -329 ps. The failing paths were inside
the RTL's stages, not across the floorplan:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``mxu_lane`` ``aligned_shift`` to ``sum_magnitude``
     - -339 ps
   * - partition input registers to ``aligned_shift``
     - -236 ps
   * - ``mxu_fp32_add`` ``old_word`` to ``sum_raw``
     - -222 ps

The shift amount was computed in the same stage as the shift, and the sum's
magnitude needed a second carry chain. The lane was restructured as run S2
of the synthesis records describes.

P2: restructured lane
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Worst setup slack
     - -329 ps
     - +43.1 ps
   * - Total negative slack
     - not kept
     - 0
   * - Cells
     - not kept
     - 21,862
   * - SLVT share
     - not kept
     - 3.0%
   * - Utilization after placement
     - not kept
     - 55%

The worst path of P2 is still in the lane's sum stage (``phase0_product`` to
``sum_magnitude``), about 1,005 ps of logic through full adders. Early
sign-off passed on the placed DEF. Hold, routing and DRC were not run at
this stage.
