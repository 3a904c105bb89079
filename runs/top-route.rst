Top routing and sign-off
========================

Runs T2 to T7 rebuilt ``mxu_top`` from its floorplan with the routed
partition's views, built its clock tree against them, and routed, filled and
streamed it with the partition's GDS merged into its four instances. The
SRAM clock pins are taken off the net before the tree is built and hung on
the register tree afterwards, each on a buffer of its own beside the nearest
register leaf. The tree's wires are priced on M5. Each run took under a
minute from floorplan to GDS on 8 router threads.

T2: repair against crosstalk
----------------------------

The first global route of the top met setup by 129 ps and missed hold by
5 ps. The repair that followed then buffered almost every net into or over
a partition against crosstalk, which no limit asks for:

.. code-block:: text

   RSZ-9972 Found 5789 net(s) into or over blocks that need sharper edges.
   RSZ-0038 Inserted 27293 buffers in 24910 nets.

The spine grew from 17,742 to 31,765 cells, clock skew inside the load port
reached 200 ps, and hold fell to -147 ps at the fast corner with 1,682
endpoints missing setup on the way. These cures are turned off in the
router's settings for the top, which the tool folder holds. The partition
keeps the router's default, since its repair added 173 cells.

T3: the first routed top
------------------------

Global route overflowed 148 tracks on M6 in the channels between the bank
columns and the scale banks, where M6 is the only horizontal layer over the
SRAMs. M6 and M7 carry no supply straps in the spine and are blocked over the
partitions, so their share kept for detailed routing was cut from 25% to
10%. Overflow fell to 12 edges after the router's own rounds, and detailed
routing ended with none.

The sign-off run on T3 passed slack, clocks, electrical, crossings,
equivalence, LVS and routing, and failed on the supply grid:

.. code-block:: text

   FAIL  drc  rule/M6.W.2: 281 of 'Max. vertical width of M6 : 640nm'
              rule/M7.W.2: 25 of 'Max. horizontal width of M7 : 640nm'
              rule/V6.S.1-2-3: 270 of 'Min. spacing between V6 : 45nm'
   FAIL  ir   drop/VDD: 1.9111 % (at most 1.9), 13.4 mV at u_scale_b.u_sram
              drop/VSS: 2.3701 % (at most 1.9), 16.6 mV at clkbuf_leaf_3__05126_

The via stacks from the spine's M5 columns to M8, and from the partitions'
M6 pins to M9, left landing pads 1.5 um long on M6 and M7, and the stock
arrays put the V6 bars 34 nm apart.

T4 to T6: the grid
------------------

In T4 each stack through M6 and M7 keeps four rows or one column of cuts,
with the V6 bars 0.34 um apart, and the banks got M5 columns of their own at
a 1.8 um pitch, as the accumulators did in the partition. The feed points
for the drop were also changed: from T4 on the VSS bumps stand in the rows
of the VDD bumps, between them, where in T3 they had rows of their own 25 um
higher, which left the north edge 36 um from a VSS bump. DRC then passed
with no marker beyond the stock ones, but the drop moved to the port
registers' strip north of the banks, between bumps:

.. code-block:: text

   FAIL  ir   drop/VDD: 2.3626 % (at most 1.9), 16.5 mV at clkbuf_4_1__f_clk (147.906, 174.69)
              drop/VSS: 2.2163 % (at most 1.9), 15.5 mV at clkbuf_leaf_31_clk (125.118, 174.42)

The mesh between bumps carries the banks' 15 mW there, so T5 halved the
pitch of the M9 straps to 6.4 um. The M8 straps stay at 12 um, because at
6.4 um the stacks from the west partitions' M6 pins found no room between
them and those partitions lost their supply. VDD then passed at 1.73%, and
VSS read 2.61% at the clock root, which stands in the channel west of the
scale banks. The map of drops showed that spot at twice its neighbours: the
core's M5 columns stop at each bank's halo, and the channel's only VSS column
stood 5 um of M1 rail away from the root. T6 set the spine's M5 columns
2.7 um apart, so that each rail has one in every channel:

.. code-block:: text

   PASS  ir   drop/VDD: 1.29 % (at most 1.9), 9.03 mV at clock_macro_u_scale_b_u_sram_buffer
              drop/VSS: 1.2194 % (at most 1.9), 8.54 mV at u_scale_a.u_sram

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
     - T4
     - T5
     - T6
   * - Worst setup slack, flow
     - -42.7 ps (global route)
     - +220.3 ps
     - +146.8 ps
     - +208.4 ps
     - +173.1 ps
   * - Worst hold slack, flow
     - -147.2 ps (global route)
     - +7.6 ps
     - +8.2 ps
     - +8.4 ps
     - +9.7 ps
   * - Global route overflow after its rounds
     - 84 edges
     - 12 edges
     - 3 edges
     - 7 edges
     - 2 edges
   * - Router violations
     - not routed
     - 0
     - 0
     - 0
     - 0
   * - Spine cells
     - 31,765
     - 19,092
     - 19,825
     - 20,628
     - 19,226
   * - DRC beyond stock markers
     - not run
     - 576
     - 0
     - not run
     - see below
   * - IR drop, VDD and VSS
     - not run
     - 1.91%, 2.37%
     - 2.36%, 2.22%
     - 1.73%, 2.61%
     - 1.29%, 1.22%

T7: the partitions' supply and port hold
----------------------------------------

Until the partition's own sign-off passed, the top's drop analysis counted
no power in the partitions. With its 24 mW in each of the four, the first
whole run on T6 failed on drop and on one hold path:

.. code-block:: text

   FAIL  ir     drop/VDD: 4.279 % (at most 1.9), 30 mV at u_partition_ne
                drop/VSS: 4.7186 % (at most 1.9), 33 mV at u_partition_nw
   FAIL  slack  hold/func/FF: -0.00192 ns (at least 0), scan_in[43] to u_broadcast.far_b[103]$_DFF_P_/SI

The spine's cells read 9 mV at most, so the drop lay between the mesh and
the partitions' pins, in the stacks from M6 to M9 that the deck held to one
column of cuts. T7 joins the pins through M7 straps of their own, 0.544 um
wide at a 3.2 um pitch, with V6 cuts 0.34 um apart across each strap.

The hold path starts at a scan input, whose delay counts from the register
nearest the mean clock arrival. The flow picks that register for the slow
and fast corners together, sign-off for each corner alone, and at the fast
corner the two picks differ by 25 ps of clock arrival. The flow read the
path 11 ps better than sign-off. The top's ECO stage now repairs hold to
12 ps on the routed database: 891 hold buffers on 8 endpoints under that
margin, 2,162 nets routed again, and no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - Worst setup slack, flow
     - +173.1 ps
     - +183.2 ps
   * - Worst hold slack, flow
     - +9.7 ps
     - +14.9 ps
   * - Spine cells
     - 19,226
     - 20,643
   * - Router violations
     - 0
     - 0

The whole sign-off run on T7 passed every check but one, 0.013% over the
drop limit on VSS:

.. code-block:: text

   PASS  slack   54 of 54 items passed
   PASS  drc     3 of 3 items passed
   PASS  levels  1 of 1 items passed
   FAIL  ir      drop/VSS: 1.9131 % (at most 1.9), 13.4 mV at u_partition_sw (39.258, 43.245)
   SIGNOFF FAIL mxu_top (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T3
     - T7
   * - Setup slack (SS)
     - +225.6 ps
     - +188.8 ps
   * - Hold slack (FF)
     - +6.1 ps
     - +14.9 ps
   * - Clock skew, mean clock arrival (SS)
     - 34.8 ps, 354 ps
     - 41.5 ps, 379 ps
   * - IR drop, VDD and VSS
     - 1.91%, 2.37% (partitions at 0 mW)
     - 1.35%, 1.91%
   * - DRC beyond stock markers
     - 576
     - 0
   * - Power
     - 37.9 mW (partitions at 0 mW)
     - 134.3 mW
   * - Placed cells, spine
     - 19,092
     - 20,643
   * - Wire length
     - 319,475 um
     - 319,864 um

The run took 21 minutes with four jobs. The mean clock arrival at the spine's
registers is 379 ps at the slow corner, against 171 ps inside the partition,
so the tree clocks each partition's pin about 200 ps ahead of the spine.

T8: denser straps over the partitions
-------------------------------------

The drop map of T7 put the worst VSS point on the west partitions' pins, at
the end of the M7 straps that join their M6 straps to the M8 mesh. T8 set
those M7 straps 2.4 um apart instead of 3.2 um, at the same width, so that
each partition pin row meets a third more straps. Routing was unchanged in
kind: global route ended with 4 tracks over on 4 gcell edges in the bank
channels, and detailed routing ended with no violation.

.. code-block:: text

   T7  FAIL  ir   drop/VSS: 1.9131 % (at most 1.9), 13.4 mV at u_partition_sw
   T8  Percentage drop  : 1.25 %   (VDD)
       Percentage drop  : 1.85 %   (VSS)

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - T7
     - T8
   * - Setup slack (SS)
     - +188.8 ps
     - +173.6 ps
   * - Hold slack (FF)
     - +14.9 ps
     - +15.6 ps
   * - IR drop, VDD and VSS
     - 1.35%, 1.91%
     - 1.25%, 1.85%
   * - Power
     - 134.3 mW
     - 134.2 mW
   * - Placed cells, spine
     - 20,643
     - 19,409
   * - Wire length
     - 319,864 um
     - 318,070 um

The first whole run on T8 passed every check, and failed only because the
pending row for the drop no longer had anything under it. The row was
removed and the run repeated.

T9: the bank channels, the supply asymmetry and the clock of the partitions
--------------------------------------------------------------------------

Run T9 is a series of top layouts on the partition of R2, each judged at
global route and by sign-off's drop analysis alone, from the floorplan of T8.
Its last layout is the one that the release run rebuilds and signs off.

Global route of T8 ended 4 tracks over on M6 in the bank channels. Over a
bank M6 is the only horizontal layer, and the report put every overflowed
gcell beside a bank's pin edge, in a row under an M8 strap. There the stack
from a bank's M5 column to M8 left 3 to 5 of the 9 M6 tracks of the gcell:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:4 usage:5 congestion:1
       bbox = (127.1100, 146.4900) - (127.6800, 147.0600)
   VDD M5 120 STRIPE 115328 80880 115328 126184
   VDD M6 0 STRIPE 115328 125832 via6_7_120_704_4_1_114_114

The banks' columns stood 0.3 um inside each edge, so the last column sat
beside the pins, where the nets that cross a bank on M6 come down. Of the M6
wire over the A banks, 58% belonged to the north-west partition, whose pins
all face that column, and over the scale banks most belonged to nets of the
element banks' pins, such as the write data that each bank shares with its
twin across the spine. The columns now keep 1.2 um off the edges, which
cleared M6. A grid of its own for the scale banks, with columns 1.2 um
apart, took the M6 tracks over them and was dropped again. Standing the
scale banks at the middle of the columns moved the overflow to M3 at the gap
between the banks of a column, where each bank's read data meets its twin's
at the bank-select logic, and a density cap in the channels spread that
logic and overflowed 12 edges; neither was kept. The last overflow, on M5 at
the mouth of the west channel under the port strip, went once the scale
banks' tops stood 4 um below the element banks', so that the nets from the
strip spread across the middle of the spine. Global route now ends with no
overflow on any layer. The incremental route after repair leaves one gcell
edge over the scale banks one track above its adjusted capacity, with free
tracks, and detailed routing ends with no violation.

The drop map of T8 read VSS 0.6 points worse than VDD at all four
partitions, and the currents showed why. The analysis takes a partition's
current at its centre line, from the M6 pin straps, which are 1.3 ohm/um.
There a VSS strap on M7 passed 1.0 um from that line and a VDD strap 0.2 um,
and the M8 and M9 mesh over the partitions carried 1.5 to 3 times VDD's I2R
loss for VSS, because both partition columns stood nearer a fed VDD strap
than a fed VSS one (east 3.4 um against 12.6 um). The partitions' M7 straps
now stand 1.6 um apart with the centre line midway between a VDD and a VSS
strap, and the rails' bump columns are exchanged, VSS from x = 25 um and VDD
from x = 50 um, on the same 50 um pitch and outline. The exchange moved the
VDD bumps off the scale banks, which are now the worst VDD point.

.. list-table:: Sign-off's drop analysis alone, at the top
   :header-rows: 1

   * - Layout and feed
     - VDD
     - VSS
   * - T8
     - 1.25%
     - 1.85%
   * - M7 straps centred
     - 1.50% (scale bank)
     - 1.68%
   * - and the scale banks' own grid
     - 1.26%
     - 1.68%
   * - and the bump columns exchanged
     - 1.40%
     - 1.49%
   * - last T9 layout, with the bump columns exchanged
     - 1.62% (scale bank)
     - 1.49%

The flat clock report of R2 and T8 (``flat-clock.rst``) put every
partition's registers 40 to 58 ps before the spine's at the slow corner. The
tree balances a partition by the latest clock path of its timing view, where
its registers' mean lies about 40 ps earlier. The partition's abstract stage
now writes that mean (150.3 ps from its clock pin at the slow corner), and
the top's clock stage delays each partition's clock pin until the mean meets
the spine's: two buffers each, which leave the partitions 7 to 10 ps before
the spine.

The ECO stage of T8 repaired hold to 12 ps with the slow and fast corners
loaded together, because that session picks the port delays' reference
register for both corners at once, where sign-off picks one at each corner.
It inserted 693 buffers for the three endpoints under that margin, and most
went to scan shift paths between 11 and 12 ps. The stage now loads the fast
corner alone, so that its pick is sign-off's, and repairs to the level's
3 ps beyond the uncertainty. On the last T9 layout it found +6.9 ps and
inserted nothing. Most hold buffers stand on the scan chains, between a flop
and the next one's scan input, where the two sit on different leaves of the
tree.

.. list-table:: Hold buffers of the spine by what they delay
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - Scan shift paths (flop to scan input)
     - 1,612
     - 1,151
   * - Input ports to their registers
     - 520
     - 229
   * - Other paths, the partitions' outputs among them
     - 1,140
     - 1,088
   * - Inserted by the ECO stage
     - 693
     - 0
   * - Hold buffers in all
     - 3,272
     - 2,468
   * - Spine cells
     - 19,409
     - 18,935
   * - Global route overflow
     - 4 tracks (M6)
     - none
   * - Hold slack before the ECO stage, flow
     - +11.0 ps (both corners loaded)
     - +6.9 ps (fast corner alone)
   * - Worst setup slack after routing, flow
     - +180.8 ps
     - +202.5 ps

What is left
------------

The last layout of T9 is rebuilt from the committed scripts in the release
run (``release.rst``), which signs it off.
