Top placement
=============

Run T1 placed ``mxu_top`` with four instances of the placed partition's
abstract, the six spine SRAMs and the monitor keep-out.

The die is 272.9 x 186.3 um, 1.46 times wider than tall. The partitions lie
in the corners with channels of 9.64 um between each pair, the east pair
mirrored. The A banks stand in a column on the west side of the spine and
the B banks on the east side, with their pins facing the central channel,
and the scale banks back to back in the channel. The 21 x 21 um monitor
keep-out, a third of the way up the spine, holds no cells. All 303 partition
port registers lie within 15 um of their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
   * - Worst setup slack
     - +153.4 ps
   * - Total negative slack
     - 0
   * - Cells (spine)
     - 17,604
   * - Scan chains
     - 15 of 246 flops on ``clk``, 1 of 85 on ``pclk``
   * - Spine utilization
     - 73%

The spine's logic gathers north of the monitor, between the banks and in
the channel, and the southern spine is sparse. The partitions were placed
from views of the placed, not routed, partition, so the top's timing to the
partition pins is an early figure. The clock tree, routing and IR drop were
not run at this stage.
