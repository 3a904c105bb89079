Ilorin-MXU implementation plan
==============================

Ilorin-MXU is the block-scaled matrix unit of one server CPU core. It takes
matrix micro-ops from the core's issue stage, multiplies MXFP8 (E4M3 or E5M2)
or MXINT8 tiles with one E8M0 scale for every 32 elements along K, and adds the
result into one of two 32x32 FP32 accumulator tiles. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and
registers is specified in the interface guide (Ilorin-MXU interface); this
guide covers how the unit is built, placed and clocked.

Structure
---------

The unit has two levels. The top, ``mxu_top``, holds the spine and places the
hardened partition ``mxu_partition`` four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (plan)
   * - Spine (``mxu_top`` less the partitions)
     - micro-op port, queue and sequencer, co-fetch arbiter, load port and scale write buffer, four element banks, two scale banks, operand broadcast, drain collector, APB registers, BIST controller, reset synchronizers
     - 14,000
   * - ``mxu_partition``, four instances
     - four lanes, accumulator read, FP32 add and write, two accumulator macros
     - 25,000 each
   * - Total
     -
     - 114,000

The cell counts measured at each synthesis are kept in the run table
(runs/README.rst).

Sizing
~~~~~~

``LANE_ELEMENTS`` sets the elements that each lane takes per cycle. The RTL is
built for 4, which gives 16 lanes x 4 = 64 multiply-accumulates a cycle and a
pass of 32 x 32 x 64 / 64 = 1,024 cycles. At 2 the pass would take 2,048
cycles, over the throughput target, and the lane would wait two more cycles
for an octet's eight products, which leaves no margin in the 16-cycle
scoreboard limit. The setting of 2 is therefore not built.

Data flow
---------

A pass walks the tile as two K-blocks of 32, each in four K-octets, and in
each octet over the 64 sub-blocks of 4 x 4 outputs (i outer, j inner). One
fetch serves two cycles: it reads one A word (four rows by eight K values) and
one B word (four columns by eight K values) from the element banks, and the
matching A and B scale words. In the first cycle the lanes take K values 0 to
3 of the octet, in the second K values 4 to 7.

Each cycle the broadcast sends 256 bits of elements: 32 bits of A row 4i + p
to partition p and the same 128 bits of B to all four, plus 64 bits of
scales. Each lane forms a four-element dot product in each cycle, aligns the
eight products of the octet, adds the block-scale exponents, converts to FP32
and adds the result into the accumulator. Each accumulator value is read and
written once every two cycles and revisited 128 cycles later, so the
read-modify-write has no hazard within a pass or between back-to-back passes.

Latency
~~~~~~~

The core's scoreboard expects every MMA to write its first accumulator value
within 16 cycles of its acceptance. The budget is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Port register and sequencer
     - 2
   * - Fetch and SRAM read
     - 2
   * - Broadcast (one more for the southern pair)
     - 2 (3)
   * - Phase-1 beat after phase 0
     - 1
   * - Partition input register, lane and FP32 add, to the write of word 0
     - 6
   * - Total, northern (southern) pair
     - 13 (14)

An assertion in the spine bounds the cycles from acceptance to the first
phase-1 beat at the southern partitions' pins by 16 - 6 - 1 = 9, and an
assertion in the partition checks the six cycles from that beat to the cycle
of the write for every sub-block. Every bench run checks both. The spine
presents that beat 7 cycles after acceptance (8 when the MMA is accepted one
cycle before the running pass's last fetch), so the first write comes at the
14th edge, or the 15th at worst, for the southern pair.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_bank_a0``, ``u_bank_a1``, ``u_bank_b0``, ``u_bank_b1``
     - fakeram7_64x256
     - 33.25 x 46.80
     - one A or B element tile each, ping-ponged
   * - ``u_scale_a``, ``u_scale_b``
     - fakeram7_256x32
     - 8.36 x 42.00
     - 16 scale slots each
   * - ``u_accumulator0``, ``u_accumulator1`` in each partition
     - fakeregfile_128x64
     - 8.36 x 33.60
     - the partition's quarter of accumulator tile 0 or 1

Each macro sits behind a wrapper that holds the BIST input multiplexer, the
BIST compare register and the scan gating. The kit ships no usable
behavioural model of these macros, so the project keeps its own in models/,
with read data after the clock edge as in their Liberty views. The Liberty
views are typical-only: timing through them carries a 10% derate, and every
figure that rests on them is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.111 ns (func, mbist); 10 ns (shift)
     - the spine's registers, the SRAM clock pins and the partitions
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - the APB register block only

``clk`` enters on the north edge at the spine's centre. One tree drives the
spine's registers, the SRAM clock pins and the partitions' clock pins, and is
balanced against each partition's insertion delay taken from its routed
timing views. The SRAM clock pins hang on the register tree rather than on a
separate macro tree, to keep them within the skew of their flops.

Each reset is synchronized in its own domain on plain flops, and every flop
resets synchronously, so that every flop can be a scan flop. In scan test
the synchronizer passes its pin straight through. The pin's term and the
second stage's term of that choice are kept as separate nets, so that
synthesis cannot add their redundant product, which holding ``test_mode``
at 0 would not cut off the pin. Each reset is
also synchronized into the other domain. Either one clears both ends of the
enable and status crossings, and only the APB reset clears the BIST
handshake (see below). The minimum reset length of 40 ns is four ``pclk`` periods:
two for the synchronizer, one for the synchronous reset to act, and one for
the other domain's synchronizer to see the reset of a 10 ns domain from a
1.111 ns one.

Clock gates are the kit's ICG cells behind the ``mxu_clock_gate`` wrapper. Each
is enabled while its domain's reset is asserted, so that gated flops take
their reset values, and is opened by ``scan_en`` in shift.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
   * - ``func``
     - 0, 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns
   * - ``mbist``
     - 0, 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns; the BIST controller drives every macro
   * - ``shift``
     - 1, 1
     - ``clk`` and ``pclk`` 10 ns

Clock gating and memory enables in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A phase-1 beat taken at the partition's pins (``op_valid`` and ``op_phase``
high at an edge of ``clk`` while the partition is out of reset) starts one
sub-block. The sub-block is in stage n in the n-th cycle after that edge,
as long as no reset falls in between. Each gated register group must be
clocked in exactly the cycles listed below and in every cycle of the
partition's reset, and in no other cycle. A gate that is opened at any other
edge does not change a result, so only the RTL assertions can see it.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Gate
     - Registers
     - Clocked outside reset
   * - ``u_phase0_gate`` (each lane)
     - phase-0 products, tops, signs and special flags
     - the cycle of a phase-0 beat (``phase0_load``)
   * - ``u_phase1_gate`` (each lane)
     - phase-1 products, alignment shifts, scale sum and special flags
     - the cycle of a phase-1 beat (``phase1_load``)
   * - ``u_sum_gate`` (each lane)
     - the lane's sum as sign, magnitude and exponent
     - stage 2
   * - ``u_convert_gate``
     - old word and converted contributions
     - stages 3 and 4
   * - ``u_add_gate``
     - first stage of both FP32 adders
     - stages 4 and 5
   * - ``u_write_gate``
     - accumulator write data
     - stages 5 and 6
   * - ``u_drain_gate``
     - ``drain_data``
     - the second cycle after ``drain_read`` is taken at the pins

"In every cycle of the reset" means every cycle that follows an edge at which
``rst_n`` was sampled low, so a partition reset register that fails to follow
``rst_n`` is seen as well.

The accumulator macros follow the same rule. A macro's read enable is high
only for a read at its wrapper's pins (a pass read, or a drain read of its
tile) or for a BIST read below address 128, and its write enable only for a
write or an in-range BIST write. Neither is high while ``scan_en`` is high. A
pass reads the old word 0 of a sub-block in stage 2 and word 1 in stage 3,
and a pass from zero (``op_zero``) reads neither.

The spine must hold ``bist_enable``, ``bist_write`` and ``bist_read`` low at
the partition's pins in every cycle that follows an edge at which the
partition's ``rst_n`` was sampled low. The spine clears these registers while
either the core reset or the partition's reset register is low, so this
holds by construction, also from a random start state ahead of the first
reset. The partition's own BIST input registers are reset
as well, so a fault in their reset can only show where the spine breaks this
rule.

You can find the checks in the RTL as assertions of ``mxu_partition`` (the
stage and drain gates, the pass reads, the open gates in reset and the BIST
controls in reset), ``mxu_lane`` (the lane gates) and
``mxu_accumulator_memory`` (the macro enables). Synthesis drops them, so the
netlist is the same as without them. ``scripts/mutant_replay.py`` runs them
in the simulator against a named mutant.

Floorplan
---------

The outline is a rectangle about 1.4 times wider than it is tall. The spine
runs north-south through the centre, with two partitions on each side.
``u_partition_nw`` and ``u_partition_sw`` lie west of the spine in
orientation R0, and ``u_partition_ne`` and ``u_partition_se`` east of it,
mirrored (MY), so that every partition's pin edge faces the spine.

Partition size
~~~~~~~~~~~~~~

At a first estimate of 0.16 um2 a cell, a partition holds 25,000 x 0.16 =
4,000 um2 of cells and 2 x 281 = 562 um2 of macros. At 52% utilization that
needs 8,770 um2, about 88 x 100 um. The first synthesis replaces the
estimate; the run table gives the measured outline.

Spine and die
~~~~~~~~~~~~~

The spine holds two element banks side by side across its width (2 x 33.25
um), the scale banks (8.36 um each) and a channel for the broadcast and drain
registers, about 108 um in all. The die is then about 2 x 88 + 108 + 2 x 5
= 294 um wide and 2 x 100 + 10 = 210 um tall, a ratio of 1.4. Channels
between partitions are at most 10 um wide.

In the spine, the A banks stand in a column on the west side and the B banks
on the east side, with their pins facing a central channel, in the northern
half near the load port. The fakeram pins lie on the macro's west edge, so
the A banks are mirrored. The scale banks stand beside them in the channel.
The broadcast registers sit in the channel, with a second stage south of the
banks for the southern pair.

The power team's droop and temperature monitor is centred in the spine, a
third of the way up from the south edge. Its 15 x 15 um plus a 3 um halo
(21 x 21 um) takes no cells and no M1 to M5 routing or power, so the broadcast
to the southern pair runs around it or above M5. APB, BIST and the scan
routing to the south edge sit in the spine's southern part.

Pins
~~~~

All core ports (micro-op, load, drain, ``clk``, ``rst_n``) lie on the north
edge within the spine's width: 594 pins in about 108 um. APB, scan, test and
BIST ports lie on the south edge. Each partition has 322 pins (248 inputs, 74
outputs), all on its spine-facing edge and spread along its 100 um. Inside
the partition every port is registered within 15 um of its pin. At the top,
the broadcast and drain registers stand in the spine's channel and reach the
northern pair's pins over the banks on M5 to M7, about 40 to 60 um.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6, with power straps up to M6. The top
routes signals on M1 to M7 and carries power on M8 and M9, joining the
partitions' M6 straps. The grid is fed from the core's bumps, taken as 16 um
pads on a 50 um pitch, each feeding the length of M9 strap beneath it. Static
IR drop is within 2.5% per rail, shared as 1.9% at the top and 0.6% in the
partition, because the drops of the two levels add. For IR analysis each
64x256 and 128x64 macro draws 3 mW and each 256x32 macro 1.5 mW.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``clk`` uncertainty
     - 35 ps setup, 8 ps hold
   * - OCV
     - 5% early and late on cells and nets; 10% on the typical-only SRAM views
   * - Micro-op and load inputs, ``drain_ready``
     - 450 ps after ``clk``
   * - Drain outputs, ``uop_ready``, ``load_ready``
     - 500 ps before ``clk``
   * - APB inputs and outputs, ``bist_done``, ``bist_fail``
     - 45% of the ``pclk`` period (4.5 ns)
   * - Partition inputs
     - arrive by 60% of the period (667 ps), leaving 444 ps inside the partition to its input register
   * - Partition outputs
     - leave by 40% of the period (444 ps), leaving 667 ps at the top to the next register
   * - Partition hold
     - repaired to 6 ps beyond the 8 ps uncertainty, because flat timing reads hold inside a block a few ps worse;
       the accumulators' inputs 11 ps more (see below)
   * - Top hold
     - repaired to 7 ps beyond the 8 ps uncertainty; the load and micro-op port registers 6 ps and the banks 8 ps more
       (see below)
   * - Hold before routing
     - repaired only where it misses by more than 10 ps, at both levels (see below)
   * - Partition inputs, hold
     - ``op_*`` arrive no earlier than 35, 50 and 80 ps after the partition's clock at the fast, typical and slow
       corner; ``drain_read``, ``drain_tile``, ``drain_addr`` 40, 60 and 90 ps; the BIST controls 60, 85 and
       130 ps; ``rst_n`` 95, 130 and 200 ps; the scan inputs no earlier than the clock (see below)
   * - Partition outputs, hold
     - held for the 8 ps uncertainty after the partition's clock
   * - Partition ``drain_data``, hold
     - held 40 ps after the partition's clock at the fast corner and 80 ps at the slow one (see below)
   * - SLVT cells
     - at most 35% at each level

The drain collector takes ``drain_data`` straight into its flops, which need
the data held for their own hold time and the 8 ps uncertainty after their
clock. Counted from the partition's mean clock, that came to 22 to 28 ps at
the fast corner on the release 1.0 layouts, and to 19 to 35 ps at the fast
corner and 28 to 63 ps at the slow one on runs R4 and T11. The partition
holds it 40 ps at the fast corner, which its registers' own clock-to-output
time gives without hold buffers, and 80 ps at the slow corner. At the fast
corner that leaves 5 ps above the largest need, so a change of the top's
clock tree that moves the drain collector's flops later must be checked
against this budget (``make budget-report``).

Until release 1.1 the partition expected every input no earlier than its
own clock. Each input register then needed its own hold time, the 8 ps
uncertainty, the 6 ps margin and the spread between the reference
register's early clock and its own late one (about 17 ps at the fast
corner), some 38 ps in all, against the 15 to 20 ps of its input buffer, so
nearly every input bit took a hold buffer (489 in each partition, run R5).
The spine, however, drives these groups from its own registers through
their clock-to-output time and wiring. In the flat layout of release 1.1
(runs R5 and T13, sign-off parasitics, functional mode) the earliest
arrival over the four instances, counted from each instance's mean clock
arrival, was:

.. list-table:: Earliest arrival at the partition's inputs, release 1.1 (ps)
   :header-rows: 1

   * - Group
     - Fast
     - Typical
     - Slow
   * - ``op_*``
     - 49.2
     - 70.8
     - 108.9
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - 57.9
     - 82.4
     - 125.3
   * - BIST controls
     - 81.4
     - 117.3
     - 179.2
   * - ``rst_n``
     - 128.4
     - 179.7
     - 268.4

Each budget is that arrival less a quarter of it, rounded down to 5 ps,
at each corner, so the partition counts on three quarters of what the spine
delivered and the spine keeps the rest (12 to 68 ps) for its own later
layouts. Half of the arrival was tried first (20 ps for ``op_*`` at the
fast corner) and left 198 hold buffers on the partition's inputs, and 60%
left 58 (run R6a); at three quarters 3 remain (run R6b). The top is held to the budgets twice: its timing reads the partition's
views, whose hold arcs on these pins give what the partition needs, and
``make budget-report`` measures every group in the flat layout at each
corner against its budget. The scan inputs keep a budget of 0, since the
spine delivers ``scan_in`` as early as 10.3 ps after the clock.

The top repairs hold to 7 ps beyond the uncertainty. The margin covers what
the flow's own timing does not see: the difference between the routed
repair's timing and sign-off's at the fast corner, at most 0.9 ps now that
both pick the input delays' reference register on extracted wires (run
T14f: flow +2.9 ps, sign-off +2.0 ps), and the coupling of the wires on a
hold path, which the crosstalk bound (flat hold with no coupling
capacitance) measures: among the spine's hold paths within 12 ps of the
margin, at most 4.3 ps (run T14f). 4.3 + 0.9 ps, rounded up, gives 6 ps,
and 1 ps more keeps a rebuild's drift: at 6 ps the bound read +0.3 ps on a
scan step between two clock gates' branches (run T14j). In
release 1.1 one port wire, ``scan_in[47]`` into the APB registers, lost
5.9 ps of hold to coupling, and the margin was raised to 8 ps everywhere
for it (run T12). That wire was long because the chain's first flop stood far
from its pin; each chain now starts at the flop nearest its ``scan_in`` pin.

Two groups of paths get a margin of their own in the layout flow, through a
larger hold uncertainty on their capture registers' clock pins that only the
flow's mode sets:

- The partition's accumulator inputs: their 64-bit write data runs side by
  side to the macros' pin edge, and the bound reads these paths up to
  15.9 ps faster without coupling, against 1.1 ps for the partition's
  registers near the margin (run R6f). They are timed with 19 ps of
  uncertainty, so that with the level's 6 ps margin they end 17 ps beyond
  the 8 ps.
- The top's load and micro-op port registers: the flat design counts their
  input delays from a register whose clock takes another branch of the tree,
  and with no coupling the branches speed up unequally; the bound read
  ``load_data`` up to 3.4 ps short with a 6 ps margin (run T14g). They are
  timed with 14 ps of uncertainty, 6 ps more than the rest.
- The top's banks: their wide write data and addresses run side by side to
  their pin edges, and the bound reads their inputs up to 11.0 ps faster
  without coupling (run T14f). They are timed with 16 ps of uncertainty.

Before routing, the estimates put the partition's registers 5.4 to 10.8 ps
later at the fast corner than the routed extraction does, the accumulators
the latest (run R6a). Hold is therefore repaired after the tree and at
global route only where it misses by more than 10 ps, and the routed ECO,
at the fast corner alone, sets the remaining buffers on extracted wires to
the level's margin.

Test
----

Every flop is on a scan chain of at most 350 flops, and no chain mixes clock
domains or ends on a synchronizer's first stage. Each partition has eight
chains whose ports lie on its spine-facing edge; the top passes them to the
south-edge scan ports as chains 0 to 31. The spine has fifteen ``clk`` chains
(32 to 46) and one ``pclk`` chain (47). The RTL declares the scan ports and
the layout flow swaps the flops for scan flops after the floorplan and
stitches the chains by location after a first global placement. Once the
clock tree is built, each chain is ordered again with the same flops: the
flops of one leaf of the tree follow each other, the leaves follow the
tree's own order, the chain starts at the flop nearest its ``scan_in`` pin
and ends on the flop that ended it before. A step between two leaves is
timed for hold with the sign-off derates on every clock buffer below the
point where the two clock paths part, so in location order about 1,650 of
the spine's 3,773 scan steps took a hold buffer (release 1.1). Memories stay
inert while ``scan_en`` is high.

One BIST session, started from APB, runs March C- on all 14 macros at once at
900 MHz. The 256-word scale banks set its length: 10 x 256 = 2,560
operations, plus the start, settle and drain cycles, far within the limit of
20,000 core cycles.

The start request and its acknowledge form a four-phase handshake whose
flops, the result and refusal held for the APB side, and both synchronizers
are cleared by the APB reset alone. A core reset therefore cannot take back
an acknowledge that the core domain raised when the ports reopened. The
core domain enters reset within three ``clk`` cycles of the pin, two
``pclk`` cycles before the APB side sees it, so by then the acknowledge of
a session that had ended is already on its way. The APB side keeps the
request up, waits three more ``pclk`` cycles for that acknowledge, and
declares the abort only if none arrives. The BIST controller leaves reset
waiting for the request to fall, so that a request whose session the reset
cut short is not taken again.

Throughput
----------

The sustained rate is one pass every 1,024 cycles, with loads and drains
running. A pass needs 64 A beats, 64 B beats and four scale beats, 132 load
cycles in 1,024, loaded into the idle banks while the previous pass runs. A
drain of one tile takes 128 beats and runs alongside the next pass on the
other tile. The bench reports the mean interval between consecutive MMA
acceptances over at least 16 passes as ``FIGURE pass_cycles N``.

ECO 1: full-rate load and drain ports
-------------------------------------

Release 1.2 is signed off at its targets, but its load port takes one beat in
three cycles and a DRAIN sends a beat in about every second cycle. The core's
load/store path and vector register file move one beat a cycle, so ECO 1
makes both ports full rate. It is a functional ECO on the routed top of
release 1.2 (commit 1fbf95e). The partition is not touched, and the ECO'd top
uses its release 1.2 views. The release 1.2 RTL and scripts stay as they are,
so the build still makes the release 1.2 databases, and the ECO starts from
them. The interface guide gives the new behaviour in its sections Load port,
Drain port and Rates.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Case
     - Goal
   * - ``load_element_cycles``
     - 128 element beats offered back to back into the idle banks while a pass runs on the others, first to last transfer, both counted
     - at most 128
   * - ``load_pass_cycles``
     - a pass's 132 beats in the order that the interface guide recommends, the same way
     - at most 160
   * - ``drain_tile_cycles``
     - one DRAIN's 128 beats with ``drain_ready`` high while a pass runs on the other tile, the same way
     - at most 128
   * - ``bench_pass_cycles``
     - as for the top
     - at most 1,024

Every limit of the top holds on the ECO'd top.

RTL change
~~~~~~~~~~

Load port. The beat register stays the only place for a beat before the
banks and the scale write buffer, so the forwarding of scale words to the
running pass and the ordering flags of the sequencer are unchanged. Only the
ready decision changes. With a registered ready and one cycle between the
pins and the beat register, a transfer at the edge that ends cycle c lands in
the register while ``load_ready`` for cycle c + 1 is being decided, so that
decision must know whether the landing beat will leave the register in its
first cycle. It is taken from the pins in cycle c:

- with no transfer at the edge, ``load_ready`` rises when the register is empty or its beat leaves in cycle c;
- with a transfer, it stays high when the beat goes to an unmapped address, or is an element beat to a bank that is not busy in cycle c and that the MMA offered with ``uop_ready`` high (accepted at the same edge, and therefore earlier) does not read;
- after a scale beat it falls, and the scale beat takes the release 1.2 path;
- while a BIST start holds the ports it is low, as in release 1.2.

A bank is busy from the edge at which an MMA that reads it is accepted (the
sequencer decodes the accepted micro-op in the next cycle) until that pass's
last fetch of the bank, while the MMA waits in the entry register or runs.
This is the same flag that holds a beat in the register, so the prediction
and the write path cannot disagree.

An element beat to a bank that no MMA reads is always granted, because the
co-fetch arbiter gives a bank to a fetch only while its pass holds it busy,
and BIST holds the ports. The micro-op port must see a load transferred at
the same edge that it decides ``uop_ready`` on, so the banks that the load
pins name, qualified by ``load_valid`` and ``load_ready``, join the pending
banks that hold back an MMA. The micro-op port gives the load port the banks
of the MMA that it offers with ``uop_ready`` high.

Drain collector. The FIFO grows from four to eight entries, each with its
own clock gate, and its pointers, count and reservation count widen by one
bit. A read holds its entry for eight cycles: one to the northern pins, five
until the beat is in the collect registers, one into the FIFO and one into
the output register, where the entry is released. The release is counted
at the same edge as the new reservation, so the read decided in the eighth
cycle takes the entry of the read decided in the first. Eight entries let a
read issue in every cycle. When ``drain_ready`` falls, the eight entries and
the output register hold at most nine beats.

.. list-table:: Registers changed by ECO 1 (from the patched RTL)
   :header-rows: 1

   * - Unit
     - Added
     - Removed
     - Changed in function
   * - Load port
     - none
     - ``offer_fresh``
     - ``ready``
   * - Micro-op port
     - none
     - none
     - ``ready`` (pending banks from the load pins)
   * - Drain collector
     - four entries of 258 flops, with a clock gate each, and one bit each of ``write_pointer``, ``read_pointer``, ``fifo_count`` and ``reserved``
     - none
     - the other pointer, count and reservation bits, and the four old entries' clock enables

New timing paths run from ``load_valid`` and ``load_addr`` into the load
port's and the micro-op port's ready registers, 0.66 ns after the pins'
0.45 ns budget, and through an 8:1 read multiplexer into ``drain_data``.

ECO procedure
~~~~~~~~~~~~~

The ECO is one layout stage on ``final.odb`` of the release 1.2 top:

#. Apply the patches in ``eco/eco1`` (the RTL and the testbench) to a copy of the sources under the build folder, and synthesize the patched RTL with the top's script and settings. This netlist is the ECO's synthesized netlist, against which sign-off proves the ECO'd layout, and the patched testbench is the ECO's bench.
#. Compare every register, clock gate, macro input and output port of the patched netlist with release 1.2's synthesized netlist, with the cone traced back to registers, ports and macros by name. Synthesis maps unchanged logic differently around a change, so the cones are compared by value, on random vectors from the same leaf values, and by the leaves that they read. An endpoint whose cone differs, or that is new, is changed, and sign-off's equivalence proof catches any that this misses.
#. Take the fillers out. Copy each changed endpoint's cone from the patched netlist into the database with new names. Leaves connect to the existing registers' outputs, macro pins and the input ports' buffers, and a net that keeps old loads feeds its new loads through a buffer of their own beside its driver. Remove every cell whose outputs no longer reach a load, where a scan input does not count as a load, and remove the registers that the patched netlist no longer has, joining their chain neighbours.
#. Create the new flops as scan flops and the new clock gates, put every new cell near the cells that it connects to, and spread the new cells over the free sites by an incremental global placement with every start cell locked. Detailed placement then legalizes only the new cells.
#. Clock each new register from the clock that the patched netlist gives it: a new bit of a widened register and a new clock gate take the leaf net of the register bit or gate that it sits beside, which must have the same clock in the patched netlist, and the tree builder builds a tree below each new entry's clock gate on the placed entry.
#. Stitch the new flops into the spine's ``clk`` chains: each goes to its twin's chain where that has room, else to the chain with room whose flop is nearest, and each chain's new flops stand together after the first of their anchors, entry by entry. Every chain keeps its ports and its last flop and stays within 350 flops.
#. Repair slew, load, setup and hold on the placement estimate, touching only the new cells and changed nets, setup to 150 ps of margin, because the new cones' gates stand further apart than synthesis assumed and their wires couple (the crosstalk bound read the new ready path 25.5 ps short without it). Route the changed nets incrementally.
#. Repair hold at the fast corner on the extracted wires, to the top's margin and with its hold uncertainties, in the flow's mode, which leaves ``scan_en`` free so that shift paths are repaired too, again only on the ECO's cells and nets. Fill, and write the DEF, netlist and GDS.

Sign-off then runs on the ECO'd top, and ``make signoff`` runs the project's
own checks on it (scan shift through every chain, four-state reset, SLVT
share, flat timing, BIST and SRAMs inert, the flat clock report, the
crosstalk bound), and ``make budget-report-eco1`` holds the partitions' pin
groups to their budgets in the ECO'd flat design.

The ECO'd top has its own sign-off configuration with the same limits, and a
``frozen`` check against release 1.2's ``final.def``: ports, pins, pin order,
outline and placement are kept, and only the removed cells and the clock
tree's new sinks are excepted.

Review cases
~~~~~~~~~~~~

The ECO plan and the interface guide were reviewed as the original plan was,
with these cases worked through: a load accepted before an MMA that reads its
bank, with the beat still in the load port register when the MMA's first
read is granted; a load and an MMA accepted at the same edge; scale beats
back to back into one scale bank while the co-fetch arbiter reads it;
``drain_ready`` low for long stretches and toggling each cycle, with the FIFO
full and reads in flight; a core reset and an APB reset alone in mid-burst on
each port, and an access in the first cycle after each reset ends; a BIST
start while beats are buffered; scan shift and SRAMs inert with the new
flops. The findings stand in the design review (entries E1 onward).

1 GHz speed grade
-----------------

The 1 GHz speed grade is release 1.3 built for a 1.0 ns ``clk``, as two new
levels, ``mxu_partition_1ghz`` and ``mxu_top_1ghz``. They are built from the
release's RTL, the top with the patches of ECO 1, so the function and every
cycle count stay as they are. The top keeps its outline and pins, and the
partition keeps its outline. The limits are those of release 1.3 with
``clk`` at 1.0 ns in the functional and BIST modes. The uncertainty, the
core port delays in ns, APB at 45% of 10 ns, shift at 100 MHz, the IR shares
and the SLVT limit of 35% at each level are unchanged. The 900 MHz levels
keep their netlists and layouts as they are.

The routed R6 partition timed at 1.0 ns (sign-off's extraction, slow corner,
functional mode) misses setup by 73.1 ps at 477 endpoints, all in the lanes,
the FP32 conversion and the FP32 add. The ECO'd top E1 timed at 1.0 ns on
its own, with R6's timing views, meets setup by 81.2 ps. The figures below
come from these two timings unless marked otherwise, and the crosstalk
figures from both levels of E1 joined flat with sign-off's extraction.
Figures through the macros' typical-only views are estimates.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The 60%/40% split stays. An input must reach the partition's pin by 600 ps
after the partition's mean clock arrival, which leaves 400 ps inside, or
365 ps after the setup uncertainty, for the input buffer, at most 15 um of
wire and the register's setup. An output must leave by 400 ps, which gives
the top 600 ps to its register, and the top may not require it earlier than
365 ps. At 900 MHz the split gave 667 and 444 ps. The spine's delays do not
depend on the period, so the table sets E1's measured arrivals (Partition
interface, section Port budgets in the flat design) against the new
budgets, and E1's required times less the 111 ps by which the period
shrinks.

.. list-table:: Setup budgets at 1.0 ns (ps)
   :header-rows: 1

   * - Pins
     - Budget
     - Top's side, E1 (left at 1.0 ns)
     - Partition's side, R6 at 1.0 ns
   * - ``op_*``
     - arrive by 600
     - 453.6 (+146.4), ``u_partition_nw``
     - +251.5
   * - drain request, BIST controls, ``rst_n``, ``scan_in``
     - arrive by 600
     - 451.6 (+148.4), ``rst_n``
     - +207.9, ``scan_in``
   * - ``drain_data``
     - required no earlier than 365
     - 796.6 (+431.6)
     - +111.7
   * - ``bist_fail``, ``scan_out``
     - required no earlier than 365
     - 566.0 (+201.0), ``scan_out``
     - +108.6, ``scan_out``

The hold budgets stay. Each input's budget is three quarters of the
earliest arrival that the spine delivered (section Timing budgets), and
that arrival is the clock-to-output of the spine's registers plus their
wire, neither of which depends on the period. The ``drain_data`` promise
rests on the clock-to-output of the partition's own output registers and
stays for the same reason.

.. list-table:: Hold budgets at 1.0 ns (ps after the partition's clock), unchanged
   :header-rows: 1

   * - Pins
     - Fast, typical, slow
     - Least margin at the fast corner, E1
   * - ``op_*``
     - 35, 50, 80
     - +14.5
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - 40, 60, 90
     - +24.3
   * - BIST controls
     - 60, 85, 130
     - +21.4
   * - ``rst_n``
     - 95, 130, 200
     - +59.4
   * - Scan inputs
     - 0, 0, 0
     - +10.8
   * - ``drain_data``, held for
     - 40, 60, 80
     - +12.2

The grade's top is a new layout, so ``make budget-report`` must show the
delivery and the ``drain_data`` need again at every corner (``make budget-report-1ghz``). You must not give faster cells to the
spine's drivers of these pins (the north and far broadcast registers and
the drain request, BIST and reset registers), because that shortens the
delivery, and they have at least 146 ps of setup to spare. The partition's
``drain_data`` registers keep their RVT cells for the same reason (145 ps
clock-to-output at the slow corner, +111.7 ps of setup).

Paths at 1.0 ns
~~~~~~~~~~~~~~~

.. list-table:: Partition, R6 timed at 1.0 ns, slow corner (ps)
   :header-rows: 1

   * - Path
     - Slack
   * - Input registers to the lane's shift amounts (``aligned_shift``), and to the products
     - -67.2, -48.6
   * - Shift amounts and products to the lane's sum (``sum_magnitude``)
     - -73.1
   * - Lane sum to the FP32 conversion (``contribution``), and ``stage_valid`` to it
     - +12.2, -30.4
   * - Accumulator read to ``old_word``
     - +585.1
   * - ``old_word`` and ``contribution`` to the FP32 add (``sum_raw``), and ``sum_raw`` to ``write_data``
     - -65.5, -58.0, +5.2
   * - ``write_data`` to the accumulators, and their read address and enable
     - +558.1, +308.0

.. list-table:: Top, E1 timed at 1.0 ns on R6's views, slow corner (ps)
   :header-rows: 1

   * - Path
     - Slack
   * - ``pass_fetch`` through the co-fetch arbiter to a bank's enable and address, and the worst bank enable
     - +248.8, +256.6, +177.4
   * - Broadcast stage 1 to the south registers, and south to far
     - +669.7, +688.3
   * - North registers to the northern partitions' input registers, and far registers to the southern
     - +411.6, +552.9
   * - ``bist_enable`` to the banks' write data, and the expected bit to the group compare
     - +88.8, +126.7
   * - Worst of the top, ``u_load_port.offer_addr`` to ``forward_b_data``
     - +81.2

Broadcast. A register-to-register stage has 965 ps at 1.0 ns after the
uncertainty, of which the spine's RVT flops take 100 to 140 ps of
clock-to-output at the slow corner, and the last stage must reach a
partition pin by 600 ps. On E1 the south and far registers stand around the
monitor's keep-out (x 126 to 147 um, y 51.6 to 72.6 um). Stage 1 to south
spans at most 44 um and south to far 19 um. The last stage is the long one,
with 79 um on average and 101 um at most from the far registers to the
southern pins, and 128 and 165 um from the north registers to the northern
pins. The northern pair therefore arrives latest and keeps 146 ps at 1.0 ns,
and the southern pair keeps 283 ps. The stages need no change.

Accumulator. The read takes 239.8 ps from ``rclk`` to ``rdata`` at the slow
corner, 21.8 ps of it the 10% derate, and still reaches ``old_word`` with
+585.1 ps. The FP32 add misses, and its second stage keeps only +5.2 ps.
The add's registers and the write registers hang on clock gates of their
own (``u_add_gate``, ``u_write_gate``), so the add can borrow from the
+558.1 ps at the write data (section Closing order). The lane's two failing
stages cannot borrow, because their input registers are held by the input
hold budgets and the conversion stage after them keeps only +12.2 ps.

Co-fetch. The arbiter is combinational between the sequencer's fetch
registers and the address and enable pins of the six spine macros, so its
grant drives both bank addresses and both scale addresses in the cycle that
decides it. Against the banks' 50 ps setup it keeps +248.8 ps to an enable
and +256.6 ps to an address, and the worst bank enable, which since ECO 1
starts at the micro-op port's offer register, keeps +177.4 ps.

BIST. At-speed BIST runs at 1 GHz, and the ``mbist`` mode has the functional
constraints, so the figures hold there too. The thinnest BIST path is the
select of the banks' BIST input multiplexer, where ``bist_enable`` reaches
the 1,088 write-data bits of the six spine macros through nine RVT buffers
(714 ps) and keeps +88.8 ps. The compare after each macro's read keeps
+324.0 ps in the partition and +367.2 ps at the banks. No multicycle path is
planned on ``bist_enable``, although it is static during a session, because
it would need a proof or a bench assertion. LVT cells on its tree gain about
a fifth of its delay instead.

Hold and the crosstalk bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked against the same clock edge, so the period does not enter
it. R6 reads +6.9 ps at the fast corner at both 1.111 and 1.0 ns, and E1 on
its own +2.5 ps at both. The margins therefore stay as numbers. The
partition repairs to 6 ps beyond the 8 ps uncertainty, with 19 ps of
uncertainty on the accumulators' inputs in the flow, and the top to 7 ps,
with 14 ps on the port registers and 16 ps on the banks. SLVT, useful skew
and the port registers' own clock move the grade's hold paths, so hold
repair and ``make xtalk-check`` run again on its layouts.

The top's 7 ps assumed that coupling is worth at most 4.3 ps on the spine's
hold paths near the margin (run T14f). On E1 at the fast corner, 471 spine
endpoints lie within 12 ps of the margin, with a median worth of 3.1 ps, but
``u_broadcast.south_a[36]`` to ``far_a[36]`` reads +19.0 ps with coupling
and +7.3 ps without, ``load_data[184]`` +17.5 and +6.6 ps, and
``scan_in[39]`` into the scan input of ``u_broadcast.north_b[29]``, the
bound's thinnest path, +15.5 and +0.6 ps.

That last path is worth 14.9 ps. Its pin stands on the south edge at
x = 186.6 um, its wire runs 39 um west to a buffer, and the buffer's wire
runs 82 um north past the monitor to the chain's first flop at (142.9,
78.6) um, with 6.7 of its 12.6 fF in coupling. Without coupling that wire's
delay falls from 13.0 to 5.0 ps, and its sharper edge raises the flop's hold
time by 3.8 ps. To keep the bound at +1 ps with the wire as it is, the path
needs 15.9 ps at sign-off, or 17 ps beyond the uncertainty in the flow,
which reads hold up to 0.9 ps better than sign-off. That is 10 ps more than
the top's margin.

The path is short because the chain's first flop takes the port's wire
alone, with no cell between, so its hold rests on a coupled wire. Each
chain starts at the flop nearest its ``scan_in`` pin, but the chains' flops
are taken by location from the whole spine, and on the grade's first top
the first flops of chains 32 to 46 stand 76 to 234 um from their pins (run
GT1a). Restitching the chains to start in the south would only move the
long wire inside each chain, as a step between leaves that part near the
root. The grade therefore gives these inputs the margin at their own
paths: the flow takes the scan inputs of chains 32 to 46 as arriving 10 ps
before the clock, so that with the 7 ps margin their repair ends 17 ps
beyond the uncertainty, and the repair's cell stands between the pin and
the wire. Sign-off's modes keep 0. The other scan inputs on E1 are worth 0.4
to 3.0 ps, which the 7 ps covers. The crosstalk bound on the grade's flat
layout (``make checks-1ghz``) must pass on every hold path, not only on
``scan_in`` paths.

Load port input hold
~~~~~~~~~~~~~~~~~~~~

E1 carries 724 hold buffers on the load port's inputs, about 2.6 a bit. The
port delays count from the register nearest the mean clock arrival, and at
the fast corner that register's early clock stands against the port
register's late one with no credit for a common path. On E1
``load_data[5]`` meets a reference at 158.2 ps and its own register at
177.9 ps. Its port wire and input buffer give 19.5 ps, and the flow asks
29.1 ps more with the port registers' 14 ps uncertainty and the 7 ps
margin. Its two buffers give 29.3 ps at the fast corner and cost 62.2 ps at
the slow one. At 1 GHz the input path has 550 ps after the 450 ps input
delay instead of 661 ps, and the worst ``load_data`` bit keeps +314.8 ps
with its buffers. The buffers are no setup risk at this grade, but their
hold rests on the reference pick and on coupled wires.

The grade's top takes the cause in two steps. First, the port data
registers' clock gate moves from its leaf to the net that drives the leaf,
as the 900 MHz top's ``early_clock_gates`` setting allows, which brings the
256 registers about 14 ps earlier at the fast corner. The banks and the rest
of the load port stay where they are, so only the paths out of these
registers lose hold, and the scan order already keeps their flops together.
Second, the shortfall that the clock leaves, which differs from bit to bit
by its wire, is taken by the kit's delay cells. ``HB2xp67`` to ``HB4xp67``
give 23 to 42 ps a cell at the fast corner against 17 ps for a ``BUFx2`` at
the same slew and load, so a bit takes one cell, or keeps its port buffer
resized to a delay cell, where it took two or three buffers. The flow
offers them to hold repair alone: offered to every repair, they stood in as
port and repair buffers too, where they only slow paths (run GT1c). The flow
bars the fractional-drive cells because of the cut pitch, so sign-off's DRC
on the grade's top decides whether they may stay.

Power, IR drop and SLVT
~~~~~~~~~~~~~~~~~~~~~~~

Power scales with the clock by 1.111, and the drops below are scaled by the
same factor. That overstates them, because the specification's macro
figures for IR analysis do not change with the clock and the top's worst
VDD point lies at a scale bank.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - Figure
     - 900 MHz (E1, R6)
     - 1 GHz (estimate)
     - Share
   * - Power, top with its four partitions, and one partition
     - 133.8 mW, 23.95 mW
     - 148.7 mW, 26.6 mW
     -
   * - Drop at the top, VDD and VSS
     - 1.62%, 1.49%
     - 1.80%, 1.66%
     - 1.9%
   * - Drop in the partition, VDD and VSS
     - 0.28%, 0.30%
     - 0.31%, 0.33%
     - 0.6%

The top's VDD keeps only 0.1 point at the estimate, so the grade's sign-off
drop analysis decides it. If it fails, the spine's M8 straps can be brought
closer within the spine's width, clear of the partitions' stacks (run T5
lost the west partitions' supply with 6.4 um M8 straps over them).

In the kit's libraries SLVT cells are 15 to 20% faster than LVT at the slow
corner, and LVT 20 to 25% faster than RVT. SLVT leaks about 10 times as much
as LVT at the typical corner and 6.3 times at the slow one. The partition
has 2.7% SLVT (600 of 22,118 cells) and the top 0.0%. The partition must
close with about 20 ps of setup slack, because the crosstalk bound
(coupling counted twice) read its worst path 19.1 ps below sign-off on E1
(+21.8 against +40.9 ps). At 1.0 ns, 15,743 of its cells lie on paths with
less than +20 ps. If each needs SLVT on the share of its path that closes
its gap, at 15 to 18% over 800 to 900 ps of logic, the partition needs
about 5,000 to 6,700 SLVT cells, 22 to 30% (estimate). That is within the
limit with little room, so synthesis, placement and useful skew must carry
part of the gap. RVT cells come first, since 911 cells on failing paths are
RVT and LVT is unrestricted. The top needs no SLVT.

The partition's cells leak 16 uW at the typical corner and 0.14 mW at the
slow one (library sums over R6's netlist), a quarter of it at the typical
corner in the 600 SLVT cells. Each cell moved from LVT to SLVT adds about
7 nW at the typical corner and 40 nW at the slow one, so 5,000 to 6,700 SLVT
cells bring the partition to about 50 to 60 uW and 0.32 to 0.39 mW
(estimate), 1.5% of its 26.6 mW at the slow corner.

Latency
~~~~~~~

Cycle behaviour does not change, so the latency table (section Latency)
holds as it is. It budgets 13 cycles from acceptance to the first
accumulator write for the northern pair and 14 for the southern, and the
first write comes by the 15th edge at worst, against the scoreboard's 16.
``bench_pass_cycles`` stays 1,024 (1.024 us at 1 GHz), and ECO 1's load and
drain figures stay 128, 136 and 128 cycles. The BIST session's 2,582
core-domain cycles stay, but its crossings take about seven ``pclk``
periods, 63 cycles at 900 MHz and about 70 at 1 GHz, so the session should
read about 2,653 cycles (estimate), far within 20,000; runs GP1 and GT1
read 2,650. The 40 ns minimum
reset length is set by ``pclk`` and stays. Any RTL change in the grade would
have to redo this table, its assertions (``FIRST_BEAT_LIMIT``,
``ACC_WRITE_LATENCY``) and the bench's figures.

Closing order
~~~~~~~~~~~~~

You close each level in layout before any RTL changes, in this order:

#. Cell choice. RVT cells on failing paths go to LVT, and SLVT goes where a path still misses, within the 35% limit. The grade's settings let repair choose SLVT, which the 900 MHz levels bar, and each stage's report gives the share. The port drivers and ``drain_data`` registers of section Partition port budgets keep their cells.
#. Synthesis of each level at 1.0 ns with the grade's constraints, so that the lane's sum and the FP32 add get structures for the shorter period. SLVT keeps its 900 MHz price, so synthesis uses it only where it buys slack.
#. Placement and partition pins. On R6 the FP32 add spreads along 80 um of the accumulators' edge, and its worst path carries four RVT cells of its alignment shifter (243 ps). ``op_a_elements`` feeds all four lanes, so its pins and registers belong at the middle of the lanes' span. Pins may move along the spine-facing edge, while the outline and the top's pins stay.
#. Useful skew, only where cell choice leaves a stage short. The add and write branches (``u_add_gate``, ``u_write_gate``) could move later, but a skewed branch enters the partition's mean clock arrival, which the top balances to and the port budgets count from, and the conversion stage behind the lane has no slack to lend (design review, G1, G2 and G5). At the top the load port's data registers take the earlier clock of section Load port input hold.
#. Repair of setup, then of hold at the fast corner on extracted wires, to the margins above.

Synthesis runs at 1.0 ns before any cell choice in the layout, with the
900 MHz price on SLVT, and the grade's partition keeps the 900 MHz outline,
so its utilization after placement is reported against the 52% at which the
900 MHz partition was sized.

A stage that layout cannot close gets an RTL change, and then only as the
grade's own patch in ``eco/``, applied to a copy of the sources as ECO 1's
patches are, or as a parameter whose default leaves the 900 MHz netlists
unchanged. The change must keep every cycle count, for example by moving
part of the FP32 add's rounding from before ``write_data`` to after it,
where 558 ps wait at the accumulators' inputs. It then redoes the latency
table and the bench, and sign-off proves the grade's netlists against the
patched RTL.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

Each level of the grade has its own sign-off configuration and its locked
limits. Sign-off's ``frozen`` check holds the top's pins, pin order and
outline to the final DEF of the ECO'd top of release 1.3. ``make
checks-1ghz`` runs the project's checks on the grade's routed flat netlist
(scan shift through all 48 chains, four-state reset, the SLVT share of each
level, flat timing at 1.0 ns in the functional, BIST and shift modes at the
slow and fast corners, the BIST session at 1 GHz with a fault in each kind
of macro, the SRAMs inert in shift, the flat clock report and the crosstalk
bound), and ``make budget-report-1ghz`` measures the partition's pins in
the grade's flat design. ``make handoff`` builds the grade's set beside the
900 MHz set, with every hand-off check. Each stage's report gives the SLVT
share.

Every synchronizer on ``clk`` has 111 ps less to settle at 1.0 ns. The kit
gives no resolution time constant for its flops, so the grade's MTBF is not
computed, and it stands as an open item. A third stage would change the
crossing latencies and the BIST count, so none is added.

Spare cells and ECO 2
---------------------

The grade's masks are not made yet, so its base takes spare cells now, and
a later change of a few gates can then be made in the metal and via layers
alone. ECO 2 (CONTROL.LOAD_ENABLE and the revision in ID, see the interface
guide, section Load enable (ECO 2)) is the first such change. It is made on
the grade's routed top and released as ``mxu_top_1ghz_eco2``.

Spare kinds
~~~~~~~~~~~

A group holds the cells that the level's own logic uses most, at the
smallest drive that the synthesis uses for them, in RVT. SLVT would buy a
spare nothing on the paths an ECO builds and would cost leakage in every
group.

.. list-table:: One spare group
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - Inverter
     - ``INVx1``
     - 2
     - polarity of a flop's QN, a select
   * - Buffer
     - ``BUFx2``
     - 1
     - a long new wire
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, decodes, AND and OR with inverted inputs
   * - AND-OR
     - ``AO21x1``
     - 2
     - a register's next state with an enable
   * - Mux
     - ``AO22x1``
     - 1
     - the kit has no MUX2 cell, so a mux is an AO22 with an inverter on its select
   * - OR-AND
     - ``OA21x2``
     - 1
     - a register's hold term with a reset
   * - XOR
     - ``XOR2xp5``
     - 1
     - a parity or compare bit
   * - Flop
     - ``SDFHx1``
     - 2
     - two register bits or a two-flop synchronizer
   * - Tie
     - ``TIELOx1``
     - 1
     - holds every input of the group

The design resets synchronously and every flop is a mux-scan ``SDFHx1``
family cell, so a spare flop is the same cell, and a reset is a gate in
front of its D. The top's APB registers are the only logic on ``pclk``, so
the two top groups nearest the APB pins hold a pair of ``pclk`` flops as
well. Each group's tie cell holds the inputs of its gates and the D pins of
its flops on one net, and the gates' outputs are left open. A metal change
takes a pin off that net and wires it. The gates, ties and tie nets are
dont_touch, so that no repair buffers, sizes or removes them. The flops
stay free, because the tree builder stops at a dont_touch sink. Every spare
flop is clocked by its tree and sits on a scan chain of its own clock, with
each pair one behind the other, so that a pair can become a synchronizer
whose first stage feeds only its second.

Count and reach
~~~~~~~~~~~~~~~

A change of the size of ECO 2, one register bit with its write enable,
read-back and a crossing, takes about 20 gates and 3 flops (table below), so
a group covers a third of it and three or four neighbouring groups cover all
of it. The spares' share of each level is about 1% of its cells.

The reach of a group follows from the wire that a spare can drive in the
cycle. At the slow corner an ``INVx1`` adds about 6.4 ps a fF, and a signal
wire carries 0.17 fF and 32 ohm an um. A spare that stands R from the logic
that it serves drives at most 2R of new wire. At R = 35 um that is 12 fF,
about 77 ps in the spare and 14 ps in the wire, or with the gate's own
15 ps about 106 ps. That is a tenth of the 1.0 ns cycle, the share that a
change may take from a path without a new look at its timing. The plan's
figure is therefore 35 um from any logic cell to the nearest group on
either level, below the 40 um that the specification allows.

The partition's logic fills its core evenly, so its groups stand on a
square lattice, placed before the logic at a pitch that gives 1% of its
cells (19.1 um, 16 groups). The spine's logic lies in channels between the
partitions and macros, which a lattice misses, so the top places its groups
after the logic's first spread, adding a group at the farthest cell until
every cell, every pin of the level and of its blocks and every row lies
within 30 um of one. The 5 um left to the plan's figure take the cells that
repair and the tree add or move later. That takes about 25 groups, 2% of
the spine's cells, because the channels are long and narrow, and over the
grade's placed cells, four partitions and the spine, the spares are 1.2%.
``make spare-report-1ghz`` measures both levels on their routed layouts
and fails above the figure.

Placed before the second placement, the spares move the logic that the
timing-driven placement builds, and the grade's partition then has its
power recovery to set back. Groups placed between the two placements cost
the partition up to 8 points of SLVT; on the lattice ahead of both the
partition ends at 29.5%, as before.

ECO 2 in metal
~~~~~~~~~~~~~~

The change keeps every cell of the base, fill and taps included, in its
place and size, keeps the clock tree and the scan order, and adds no
buffer. It takes spares off their ties, wires them, and moves a few base
pins from one net to another.

.. list-table:: ECO 2 at gate level (``le`` is LOAD_ENABLE in the APB domain, ``QN`` a spare flop's output)
   :header-rows: 1

   * - Function
     - Spares
     - Inputs from the base
     - Sinks
   * - LOAD_ENABLE register, set by the APB reset, written with CONTROL
     - ``pclk`` flop, OA21, INV, AO21, and a BUF as ``apb_pwdata[1]``'s port buffer, since no logic read that port before
     - ``apb_pwdata[1]``, the CONTROL write enable, the APB reset
     - its own D
   * - CONTROL word decode
     - NOR2, NOR2, NAND2, INV, NOR2
     - ``apb_paddr[2]``, ``[3]``, ``[10]`` and ``[11]`` behind their input buffers, the OR of ``apb_paddr[9:4]``
     - the read-back below
   * - CONTROL bit 1 read-back and ID bit 1
     - INV (``le``), INV (read strobe), AO21, AO21
     - the ID word decode terms, the read strobe
     - D of ``apb_prdata[1]``, whose old term moves onto the AO21
   * - ID bit 0 cleared
     - NOR2 (ID decode), INV, OA21
     - the address decode terms
     - D of ``apb_prdata[0]``
   * - Synchronizer into ``clk``
     - ``clk`` flop pair, NOR2, NOR2
     - the crossings' reset
     - stage 2
   * - ``load_ready`` gated
     - INV, NOR2
     - ``ports_hold`` as the ready register sees it
     - the ready register's AND input that held ``ports_hold``

The script finds each input by its function, not its name: it simulates the
routed base netlist with random vectors on its ports and flop outputs, and
takes the net that matches the wanted function, such as the CONTROL write
enable, or its complement. A port is read behind its input buffer. The
CONTROL word decode is built on spares, because a base synthesized after a
change elsewhere in the spine need not carry it on a net of its own. Each gate of the change goes onto the free spare
of its kind nearest the middle of the pins that it joins, and the two
synchronizer stages onto one flop pair. The script then compares the next
state of every register and every output of the patched netlist with the
synthesized netlist of the doubly patched RTL on random vectors, and stops
on any difference, before sign-off's equivalence check.

The router takes the touched nets alone. Every other wire stays, so the
masks below the new wires keep their shapes, and sign-off's ``frozen``
check holds ``base_layers``, ``clock_tree``, the pins, pin order and
outline to the grade's routed top with no exception.

New paths and hold
~~~~~~~~~~~~~~~~~~

The APB paths have the 10 ns of ``pclk``. The synchronizer's two stages
stand in one group, on one leaf of the tree, with a NOR2 between them, so
their hold rests on a clock-to-output of about 40 ps and a gate of about
8 ps at the fast corner against the 8 ps uncertainty and a skew of a few ps
within a leaf. The path from stage 2 to the ready register runs through two
spares and the base's AND gate within one ``clk`` cycle. The first stage
takes ``le`` from ``pclk``, which sign-off's crossing check judges with the
entry that the ECO's configuration adds. No new hold path may need a
buffer, since none can be added. Sign-off and ``make checks-eco2`` judge
them on the ECO'd layout, the crosstalk bound included.

Crosstalk bound on the grade's base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On GT1 the crosstalk hold bound passed by 1.1 ps, on the path from the
early-clocked load port register ``offer_data[127]`` into
``buffer_beat[1]``. The early clock gate brings the 256 port data
registers about 14 ps before the rest of the load port at the fast corner,
so every path out of them into a register on the ordinary leaves starts
that much early. The flow already gives the port registers 14 ps of hold
uncertainty as captures, and it now gives the registers that the data
registers feed, found from their fan-out, the same 14 ps, so that these
paths are repaired 6 ps beyond the level's margin.

The spares bring two more classes into the bound. A spare pair stands where
its group stands, so the flop behind it on the chain can hang on another
leaf: on the first base with spares a step from ``spare_12_ff_1`` met a
clock 39 ps later and read 1.6 ps short at the fast corner. The flow gives
the registers that the spare flops feed the same 14 ps. And the spine's
placement moves with the groups: the select paths into the broadcast's
first stage run from its control registers up the bank channel to the
multiplexers beside the banks and back through a chain of repair buffers,
and with coupling counted twice the bound read ``second_valid`` into
``stage1_a[84]`` 49.5 ps short. The flow times ``u_broadcast.stage1_*``
with 60 ps more setup uncertainty, which keeps the bound 10 ps in hand.
Sign-off keeps 35 and 8 ps. The bound is reported on the base and on the
ECO'd top.

Partition output promises in the grade top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition promises its outputs no earlier than 8 ps after its clock,
and ``drain_data`` no earlier than 40, 60 and 80 ps at the fast, typical
and slow corner, the clock being the early mean arrival at its registers
(Partition interface, section Port budgets in the flat design). The top's
flow reads the partition through its timing views, whose clock-to-output
arcs are the partition's real ones: for ``bist_fail`` they come 50 ps
after the promise at the fast corner and 120 ps after it at the slow one.
Hold repair at the top met those arcs, so a spine path could be shorter
than the promise allows while sign-off's hold, which also reads the real
partition, passed. On the first ECO'd grade top the spine's register for
``u_partition_se``'s ``bist_fail[1]`` hung on a later leaf than before and
needed the output held 10.2 ps at the slow corner, 2.2 ps beyond the
promise. A flow margin on the capturing registers does not reach such a
path, because its hold against the real arc already has more slack than
any sensible margin: 30 ps added no buffer (runs/eco2.rst).

The grade top's flow therefore gives every partition output's
clock-to-output arc, for hold only, the promise itself: 95% of the view's
mean clock arrival at the partition's registers (the early derate, which
the flat reference carries) plus the promised time, 84.5 ps at the fast
corner for ``bist_fail`` and ``scan_out``. It does so in the routed ECO
stage alone (``flow/mxu_top_1ghz/output_promises.tcl``), whose hold repair
at the fast corner then holds the spine's side to the promise with the
level's own margin and adds only the buffers that the promise asks for.
Given in the constraints' flow mode, for every stage from the clock tree
on, the same arcs changed the spine's repair from the first hold repair
on: its input hold buffers fell from 297 to 181 and the budget was met,
but the whole layout moved, the crosstalk hold bound read a load port path
into ``u_bank_b1`` 11.3 ps short, and a hold delay cell left a slew of
0.344 ns against 0.32 (runs/eco2.rst). Setup, sign-off's modes and the
views keep the views' arcs, and the 900 MHz top, whose release is fixed,
keeps its flow as it was.

Utilization of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's partition keeps the 900 MHz outline, which the specification
sized at 52% utilization. Its cells fill 55.2% of it after placement in
release 1.4, and 58% with the spares, because SLVT and repair at 1.0 ns
grow the cells. The outline stays, since the top's slot is frozen, and the
figure stands as an open item.
