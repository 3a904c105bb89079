Spare cells and ECO 2
=====================

The 1 GHz grade's base takes spare cells in both levels, and ECO 2 is made
on them in metal and via layers alone (Implementation plan, section Spare
cells and ECO 2). Runs GP2a, GP2b and GP2 are partition runs on the working
build, GT2a to GT2e and GT2 top runs, EC2a and EC2 runs of the ECO on the
grade's routed top. Every layout stage takes seconds, a partition sign-off
run about 9 minutes and a top run about 15.

Partition: where the spares go in
---------------------------------

The first spares were placed over the logic after the first spread, ahead
of the scan stitch, so that their flops joined the chains. The partition's
timing-driven placement then ended with a worst slack of 22 ps in place of
42 ps, and the power recovery after repair, which in release 1.4 took 4,470
cells off SLVT, found too little slack to give and changed nothing (run
GP2a):

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack 2.233252e-11
   final |  0 |  0 | ... |  25.763 | ...
   slvt_pct 36.4

The dont_touch on the spares was not the cause: with it lifted around the
recovery, or kept throughout, the recovery did the same on the same
placement. Placed after the second spread (run GP2b), the groups stood on
cells that the legalizer then moved, and repair took 31.8% to 34.3% SLVT
at placement. On a lattice ahead of both spreads the placement works around
the groups from the start (run GP2):

.. list-table:: Partition after placement and at the end of the flow
   :header-rows: 1

   * - Run
     - Spares placed
     - SLVT after placement
     - SLVT at the end
     - Setup after placement (ps)
   * - GP1 (release 1.4)
     - none
     - 26.0%
     - 29.5%
     - +14.6
   * - GP2a
     - over the logic after the first spread
     - 36.4%
     - not run
     - +19.3
   * - GP2b
     - after the second spread
     - 31.8% to 34.3%
     - not run
     - +22.1 to +27.7
   * - GP2
     - on a lattice ahead of placement
     - 26.1%
     - 29.5%
     - +17.5

GP2's 16 groups stand at a pitch of 19.1 um, 240 spares, 1.0% of the
partition's 23,818 placed cells, 0.95% of its cell area and 0.02% of its
leakage, with the farthest logic cell 19.8 um from a group. Sign-off on the
working build gave SIGNOFF PASS with 29 checks, setup +30.1 ps and hold
+6.4 ps, 26.53 mW, cell area 3,058.2 um2. The partition's flow put 104
hold buffers in, 89 of them on paths to and from its accumulator SRAMs,
against 14 on GP1; sign-off's hold is +6.4 ps against +6.2 ps.

Top: covering the channels
--------------------------

The spine's logic lies in channels around the partitions, banks and the
monitor. A lattice at the pitch that gives 1% of its cells (35.4 um, run
GT2a) left holes where its points fell on macros, and the farthest cell
stood 49.4 um from a group. Covering the spread logic within 30 um,
adding a group at the farthest cell each time, gave 20 groups but left
43.0 um (run GT2b): repair later puts buffers on long nets into a column
0.9 um wide between the east banks and the north-east partition, where no
group fits. With the level's pins, its blocks' pins and sample points on
every row in the cover, and each group's cells placed one by one on the
free sites nearest its center, so that a group can spread over several
rows, the farthest cell came to 28.1 um with 24 groups (run GT2c). The
rows' samples were first taken every tenth row segment, and since rows are
cut at every partition and macro this missed whole channels: on a later
base the channel between the east partitions held one group at its west
end and a cell 36.1 um along it (run GT2e). Sampling every tenth row level
gives 26 groups and 26.2 um (run GT2).

Crosstalk bound on the base
---------------------------

GT1's crosstalk hold bound passed by 1.1 ps on a path out of the
early-clocked load port data registers. The flow's first fix gave every
load port register 14 ps of hold uncertainty: hold buffers went from 272 to
320, 38 more of them on inputs. The fix that stands gives the 14 ps only to
the registers that the data registers feed, found from their fan-out in the
flow's constraints. On that base (run GT2d) ``make checks-1ghz`` passed
every check but the crosstalk bound:

.. code-block:: text

   xtalk-check: setup func slow coupling 2 slack -49.5
   xtalk-check: hold func fast coupling 0 slack -1.6

The setup path ran from ``u_broadcast.second_valid`` into
``stage1_a[84]``, up the bank channel to the multiplexers beside the banks'
outputs and back down through five repair buffers. The hold path was a scan
step from ``spare_12_ff_1`` into ``u_drain_collector.north_align[39]``,
whose clock came 39 ps later. The flow now gives ``u_broadcast.stage1_*``
60 ps more setup uncertainty and the registers that the spare flops feed
14 ps of hold uncertainty (Implementation plan, section Crosstalk bound on
the grade's base). On GT2 the bound passes at +11.7 ps of setup (a lane
path inside a partition, as on GT1) and +0.9 ps of hold (a step inside the
drain collector).

.. list-table:: Grade's top at the end of the flow and at sign-off
   :header-rows: 1

   * - Run
     - Groups
     - Spares
     - Farthest cell (um)
     - Hold buffers (inputs)
     - Sign-off setup, hold (ps)
   * - GT1 (release 1.4)
     - none
     - none
     - n/a
     - 272 (255)
     - +130.7, +6.8
   * - GT2c
     - 24
     - 364
     - 28.1
     - 320 (293)
     - not run
   * - GT2d
     - 25
     - 379
     - 33.1
     - 349 (323)
     - +46.2, +6.3
   * - GT2
     - 26
     - 394
     - 26.2
     - 327 (297)
     - +86.1, +6.1

The layouts differ everywhere, so their buffer counts do not compare one
for one; the spares move the whole spine's placement. GT2 passes every
sign-off check on the working build apart from ``record``, whose figures
are still release 1.4's, with 146.79 mW, IR drop 1.72% and 1.65%, and the
spares 2.07% of its 19,062 placed cells, 1.57% of its cell area and 0.69%
of its leakage.

ECO 2
-----

``scripts/eco_spares.py`` found every signal of ``eco/eco2/change.toml``
on one net of GT2d (``cross_reset`` on two) and put the change on 17
spares of six groups, the farthest 30.4 um from the pins that it joins.
Its compare with the synthesized netlist of the doubly patched RTL took
7,260 endpoints over 16,384 vectors with no difference. The stage touched
34 nets, 19 of them with old wires, and the router left no violation (run
EC2a). Sign-off refused one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[1]

No logic read ``apb_pwdata[1]`` before the change, so the port had no
buffer. EC2 takes a spare ``BUFx2`` for it, between the pin on the south
edge and the LOAD_ENABLE register's AO21. Everything else passed on EC2a:
``frozen`` with 0 cells added, removed, resized or moved and 38 nets
rerouted, ``equiv`` and ``rtl`` on the renamed registers, ``crossings``
with the spare synchronizer, and setup and hold equal to its base's.

On GT2 the script took the synchronizer pair nearest the middle of both
stages' pins at first, which left stage 2 35.3 um from its own pins, over
the plan's 35 um; it now takes the pair that keeps the farther flop
nearest (group 18, 16.5 and 25.8 um). EC2 uses 18 spares of seven groups,
the farthest 29.0 um from the pins it joins, touches 36 nets and leaves no
router violation. Sign-off with the ECO's bench passed 30 checks: ``record``
has no row for the level until a recorded run. Setup +85.8 ps, hold
+6.1 ps, ``frozen`` with 0 cells added, removed, resized or moved and 37
nets rerouted, and bench 16 of 16, mutants, coverage and gate-level runs.

Checks and hand-off on the ECO'd top
------------------------------------

``make checks-eco2`` ran every project check on EC2's routed flat netlist
with sign-off's parasitics, in 28 minutes:

.. code-block:: text

   scan_check: PASS, mxu_top, 48 chains, longest 319
   bist_netlist: session 2650 clk cycles from the START write to bist_done
   flat_timing: result mode func corner slow setup 30.1 hold 21.1
   flat_timing: result mode func corner fast setup 258.4 hold 6.1
   xtalk-check: setup func slow coupling 2 slack 11.7
   xtalk-check: hold func fast coupling 0 slack 0.9
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final

The scan shift passed through all 48 chains with the used spare flops, the
reset left no control unknown, the SLVT share stayed under 35% at both
levels, and the BIST session took 2,650 cycles with each fault in its own
bit. ``make -j4 handoff-1ghz`` built the grade's set from EC2 in 10
minutes, 48 files, every view group within its bound and every constraints
file read back within 0.007 ps of sign-off, and ``make handoff-bad-1ghz``
refused every bad case. The 900 MHz levels' DEF files stayed equal byte
for byte to release 1.4's throughout.

``make budget-report-eco2`` found one group over its budget at every
corner: the spine needs ``u_partition_se``'s ``bist_fail[1]`` held 10.2 ps
at SS and 9.6 ps at FF, against the partition's promise of 8 ps (GT1 needed
2.8 ps at FF). Sign-off's hold passes, since the spine is repaired against
the partition's real output timing, which comes later than the promise; the
need grew because the spine's register for that bit now hangs on a later
leaf. The flow has no margin that holds the spine to the partitions' output
promises. A first attempt gave the registers that take the fail bits
(``partition_fail_bits*``) 30 ps more hold uncertainty in the flow: the
flow added no buffer on those paths, since their hold against the
partition's real outputs already had more slack than that, and on the
rebuilt base the need came to 8.3 ps at SS and 8.6 ps at FF, still 0.3 and
0.6 ps over, from the placement's change alone. The attempt was taken back.

Output promises in the flow
---------------------------

The second attempt timed these paths against the promise itself
(Implementation plan, section Partition output promises in the grade top's
flow). The grade top's constraints, in their flow mode, gave each partition
output's clock-to-output arc, for hold only, 95% of the view's mean clock
arrival plus the promised time: 84.5 ps at FF and 136.4 ps at SS for
``bist_fail`` and ``scan_out``, where the views give ``bist_fail[1]`` 137.0
and 256.6 ps. The base rebuilt with it (run GT2f) ended the flow at
+104.1 ps setup and +6.1 ps hold.

On GT2f the ECO script first refused the change:

.. code-block:: text

   eco_spares: FAIL, spares farther than 35.0 um from the pins they join: enable_stage2 35.3 um

It chose the synchronizer pair on the estimated places of its two flops,
before the gates around them were mapped, and took group 12, whose stage 2
then stood 35.3 um from the centre of its pins. It now maps the whole change
for every free pair and keeps the mapping whose farthest spare is nearest
its pins: group 18, stage 2 at 25.8 um, the farthest spare
(``read_strobe``) 28.7 um, 18 spares and 36 nets touched (run EC2b). On the
base without the second attempt it takes the same 18 spares as EC2.

Sign-off's extraction and timing on EC2b (``--only parasitics,slack``, a
partial run) gave +142.9 ps setup and +7.2 ps hold, and ``make
budget-report-eco2`` on them found no group over its budget at any corner,
``bist_fail[1]`` of ``u_partition_se`` 17.6 ps inside the promise at SS.
A release run from a clean checkout of commit 29c455d then judged GT2f in
whole and refused it, and was stopped during EC2b's sign-off:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer4813/Y 0.3441 ns (at most 0.32)
   xtalk-check: hold func fast coupling 0 slack -11.3

The arcs had changed hold repair from the clock tree stage on, so the whole
spine placed and repaired differently: 237 hold buffers in place of 327
(181 on the inputs in place of 297), setup +142.9 ps in place of +86.1. In
that layout the crosstalk bound read ``u_load_port.offer_data[59]`` into the
write data of ``u_bank_b1`` 11.3 ps short at FF without coupling, and an
``HB1xp67`` hold delay cell drove a wire to a slew of 0.344 ns at SS. The
attempt was taken back (commit 3880e9d).

The third attempt gives the same arcs in the top's routed ECO stage alone
(``flow/mxu_top_1ghz/output_promises.tcl``), whose hold repair at the fast
corner runs on the routed layout of the stages before it, which stay as
they were. The repair found 283 endpoints short in place of 281 and added
246 buffers in place of 244 (run GT2g):

.. code-block:: text

   output promises: fast corner, clock-to-output for hold 84.5 ps (drain_data 116.5 ps)
   eco: routed fast-corner setup 268.2 ps, hold -11.4 ps
   [INFO RSZ-0046] Found 283 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 246 hold buffers.

On GT2g sign-off's parasitics, slack and electrical checks passed (a
partial run: +85.6 ps setup, +6.1 ps hold), ``make xtalk-check-1ghz`` gave
+11.7 ps setup and +0.9 ps hold as on GT2, the hold buffers counted 329 (297
on the inputs), the ECO took the same 18 spares (run EC2c), and ``make
budget-report-1ghz`` found no group over its budget at any corner:

.. code-block:: text

   [fast] partition_budgets: hold bist_status u_partition_se output pins 2 time -2.5 budget 8.0 slack 10.5 at bist_fail[1]
   [slow] partition_budgets: hold bist_status u_partition_se output pins 2 time -16.2 budget 8.0 slack 24.2 at bist_fail[1]
   budget-report: wrote build/checks-1ghz/budgets/budgets.txt, setup at the slow corner and hold at every corner, 0 findings over budget

The whole sign-off of the three grade levels, the project's checks on EC2c
and the hand-off are the release run's (runs/release-1.5.rst).
