ECO 1 on the routed top
=======================

ECO 1 makes the load and drain ports full rate (interface guide, sections
Load port, Drain port and Rates; implementation plan, section ECO 1). It was
built as a functional ECO on ``final.odb`` of the release 1.2 top (run T14),
with the partition and its views unchanged. Runs E1a to E1e are ECO runs on
the working build: the patch script and the stages ``6_1_patch``,
``6_2_repair`` and ``final`` after one synthesis of the patched RTL. Each
stage takes seconds. The release run of release 1.3 rebuilt the last of
them from a clean checkout (runs/release-1.3.rst).

Cones brought in
----------------

``scripts/eco_patch.py`` compares the release 1.2 and the patched
synthesized netlists at every endpoint (register input, clock gate enable,
macro and partition input, output port). A cone counts as changed when
16,384 random vectors, a quarter of them leaning to 0 and a quarter to 1,
give another value from the same leaf values, or when it reads other leaves.
A structural comparison alone called 1,170 endpoints changed, because
synthesis maps unchanged logic differently around a change (the banks'
write enables, the broadcast registers). The vectors alone missed the
micro-op port's ready register, whose cone differs only when the offered
MMA, the window and a load on the pins all line up; the leaf comparison
catches it. Sign-off's ``equiv`` then proves the ECO'd layout equal to the
patched synthesized netlist, so a missed endpoint cannot pass.

.. list-table:: Endpoints (patch report, run E1e)
   :header-rows: 1

   * - Endpoints
     - Changed
     - Added
     - Removed
   * - 7,320
     - 288: ``drain_data`` (256), the drain collector's counts, pointers, reservation and read counter, its four old entry gates and the output gate, ``load_ready``, ``uop_ready``, the sequencer's drain slot states and ``unit_idle``
     - 1,044: four entries of 258 flops, one bit each of four counters, four clock gates
     - 1: ``u_load_port.offer_fresh``

The changed cones were copied in as 1,611 new gates. Their leaves are the
existing registers' outputs, the macro and partition pins and, for the
input ports, the output of each port's input buffer. 1,339 cells fed only
the old cones and were removed (821 synthesized gates, 454 repair buffers,
13 restructured gates, one slew buffer and ``offer_fresh``), and the
removed register's chain neighbours were joined.

Placement
---------

E1a legalized the new cells next to their twins with every start cell
locked. The drain collector stands at about half density, so 1,264 new
cells moved over 12 rows, up to 56 um, the incremental global route ended
26,765 tracks over (307% near 148, 115 um), and detailed routing left
62,451 violations. From E1b the new cells are spread by an incremental
global placement at a density of 0.60 with the start cells as obstacles,
then legalized: the median new cell stands 8 um from its first place, and
the entries spread over the spine as the old ones do (about 170 x 130 um).

Clock and scan of the new flops
-------------------------------

The new pointer and count bits take their twins' leaves, which the patch
script allows only where the patched netlist gives both the same clock
(review finding E2; ``make eco1-patch-bad``). The four new clock gates take
the ``clk`` leaf of the old gates. In E1b a copy of the old entry's buffers
stood below each new gate where the twin's stood; the placer had spread the
entries elsewhere, and sign-off read 87.0 ps of clock slew at TT on 28
clock pins (limit 60). From E1c the tree builder builds a tree below each
new gate on the placed entries, with the top's buffers: 22 to 32 buffers a
gate, 128 to 140 ps below the gate, skew 3 to 7 ps, at most 32 ps of slew
at a register.

The new flops stand on the spine's ``clk`` chains, each after its twin where
the twin's chain has room, else after the nearest flop of a chain with room,
so that every chain keeps its ports and its last flop and holds at most 350
flops (eight chains end at 350). Stitched one by one, every new flop took
two steps between the old tree and its entry's new one, and 226 scan steps
took a hold buffer in E1d. From E1e each chain's new flops stand together
after its first anchor, entry by entry in their twins' order, and the
spine's scan hold buffers went from 237 to 30 (11 in release 1.2).

Repair and routing
------------------

Repair touches only the new cells and the nets whose pins changed. Every
other start cell is locked and kept from repair, in both repair steps (in
E1b the fast-corner repair's legalizer moved four start cells by up to
0.16 um, which ``frozen`` refused). In E1b six input ports met the new
logic with no buffer between (``electrical``, port buffers), so from E1c
the new loads read each port behind its input buffer.

In E1c the crosstalk bound (coupling counted twice for setup, on the
router's extraction) read -16.8 ps from ``u_load_port.offer_addr[7]`` to
``u_load_port.forward_a_data[25]``, an old path: the address register now
drove seven new loads beside its old one, and its clock-to-output rose to
253 ps, and sign-off's own worst setup slack fell to +71.4 ps. From E1d
each of the 431 nets that keep old loads feeds its new loads through one
buffer, put back beside the driver after the spread; the bound read
+19.6 ps on the router's extraction and sign-off's setup slack +154.9 ps.

On sign-off's extraction, though, the bound of E1d read -25.5 ps, from
``u_uop_port.offer_data[16]`` to ``u_load_port.ready``: the new ready cone,
twelve gates spread between the micro-op port, the sequencer and the load
port, most of them of the smallest drive with long wires, and in sign-off
the worst path of the whole top (+154.9 ps). From E1e the repair of the
ECO's cones on the placement estimate works to 150 ps of setup margin (1,314
cells resized, 152 buffers): sign-off's worst setup rose to +192.8 ps, and
the bound to +21.8 ps at SS for setup, on the partition's own path as in
release 1.2, and +0.6 ps at FF for hold (release 1.2: +0.8 ps).

The incremental global route ends with 11 gcell edges over their adjusted
capacity by 16 tracks in all, each with free tracks, and detailed routing
ends with no violation. The repair at the fast corner on the extracted
wires found the ECO's worst hold at -12.0 ps and inserted 215 hold buffers
on the ECO's nets (E1d).

The hold bound moved from +0.8 ps (release 1.2) to +0.6 ps at FF, on the
same old path, ``scan_in[39]`` into the scan input of
``u_broadcast.north_b[29]``. Neither its wires nor its cells changed: the
port delays count from the register nearest the mean clock arrival, and the
ECO's new sinks moved that register from one in ``u_partition_nw`` at
147.8 ps to one of the drain collector's old entries at 147.2 ps, while the
capturing register's clock came 0.6 ps earlier too.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1a
     - legalize next to the twins
     - 1,264 cells over 12 rows; global route 26,765 tracks over; detailed route 62,451 violations
   * - E1b
     - spread by global placement; copied entry trees
     - routed clean; whole sign-off run (bench not yet patched): clock slew 87.0 ps at TT, port buffers, ``frozen`` placement (four start cells moved by the repair's legalizer); its figures were not kept, since the next run used its folder
   * - E1c
     - tree built below each new gate; ports read behind their buffers; start cells locked in repair
     - sign-off ``frozen``, ``electrical``, ``slack``, ``clocks`` pass, setup +71.4 ps, hold +2.7 ps; crosstalk bound setup -16.8 ps (router's extraction)
   * - E1d
     - a buffer for each kept net's new loads
     - whole sign-off run: every check passes but ``record`` (no ``--record``); crosstalk bound setup -25.5 ps, hold +0.3 ps on sign-off's extraction; 226 new scan hold buffers
   * - E1e
     - each chain's new flops together; the ECO's cones repaired to 150 ps of setup margin
     - partial sign-off: setup +192.8 ps, hold +2.6 ps; crosstalk bound +21.8 ps setup, +0.6 ps hold; 30 scan hold buffers

Results
-------

The figures of the whole sign-off run of E1d, against T14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (T14)
     - ECO 1 (E1d)
   * - Worst setup slack at SS
     - +190.7 ps
     - +154.9 ps
   * - Worst hold slack at FF
     - +3.8 ps
     - +2.4 ps
   * - Placed cells (spine)
     - 16,865
     - 19,194
   * - Cell area
     - 2,555.9 um2
     - 3,077.3 um2
   * - Power on the workload
     - 133.55 mW
     - 133.77 mW
   * - Wire
     - 313,840 um
     - 353,521 um
   * - IR drop, VDD and VSS
     - 1.62%, 1.49%
     - 1.62%, 1.49%
   * - Clock skew, worst clock slew
     - 32.3 ps, 32.4 ps
     - 41.6 ps, 51.6 ps
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 791 (724 on the load port's inputs, 11 on scan steps)
     - 1,017 (724 on the load port's inputs, 237 on scan steps)

``frozen`` on E1d: 3,668 cells added, 1,339 removed, none resized or moved,
7,660 nets rerouted. The bench on the patched RTL: ``load_element_cycles``
128, ``load_pass_cycles`` 136, ``drain_tile_cycles`` 128, ``pass_cycles``
1,024.
