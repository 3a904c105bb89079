Release run of release 1.5 (R6, T14, E1, GP2, GT2, EC2)
========================================================

Release 1.5 was built once from a clean checkout of commit 3880e9d, with
``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. At 21:20:24 UTC, while the sign-off of
the ECO'd 900 MHz top ran, the checkout was moved to commit 914498b, which
changes only the grade top's routed ECO stage
(``flow/mxu_top_1ghz/eco.tcl``, ``flow/mxu_top_1ghz/output_promises.tcl``
and that stage's inputs in ``flow/speed_grade_1ghz.mk``); make had not yet
built any grade level, so every level was built from files equal to
914498b's. After the sign-off part, two sequences ran side by side in the
same checkout and build: ``make -j4 handoff THREADS=4`` then ``make
handoff-bad``; and ``make budget-report-eco2``, ``budget-report-eco1``,
``budget-report-1ghz``, ``eco1-checks-bad``, ``eco2-patch-bad
spare-report-bad``, ``floorplan-check floorplan-check-1ghz
floorplan-check-1ghz-bad``, ``checks-bad-eco1``, ``checks-bad-1ghz`` and
``checks-bad-eco2``, each with ``THREADS=4``. The sign-off part started at
20:51:53 UTC on 2026-12-25 and ended at 23:04:21 UTC, 132 minutes 28 seconds. It synthesized every
level, built the partition, the release 1.2 top and the ECO'd top and ran
the sign-off command on each, ran the project's checks on the ECO'd top,
then built the grade's partition and top with their spares, ran the
sign-off command on both and the project's checks on the grade's top, made
ECO 2 on the grade's routed top, checked the spares it took against
``signoff/mxu_top_1ghz_eco2.spares.toml``, ran the sign-off command on it,
and ran the project's checks and both spare reports on it.

The DEF files of the partition, the top and the ECO'd top equal those of
release 1.4's release run byte for byte, so the 900 MHz levels rebuild
unchanged, and their recorded figures equal release 1.4's rows. The grade's
DEF files (GP2, GT2 and EC2) equal those of runs GP2, GT2g and EC2c on the
working build (runs/eco2.rst).

.. code-block:: text

   signoff: PASS, the partition, the top, the ECO'd top, the 1 GHz partition and top, the grade's top after ECO 2, and the project's checks

Before this run, a release run from a clean checkout of commit 29c455d
(the output promises in the constraints' flow mode, run GT2f) was stopped
after its whole sign-off of the grade's top failed ``electrical`` and its
crosstalk bound read -11.3 ps of hold; the attempt was taken back (commit
3880e9d) and that run is recorded in runs/eco2.rst, not here.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

On ``mxu_top_1ghz_eco2``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 90 s
   PASS  crossings    11 of 11 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 163 s
   PASS  slack        54 of 54 items passed, 164 s
   PASS  bench        16 of 16 items passed, 315 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 687 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

``frozen`` counted 0 cells added, removed, resized or moved and 37 nets
rerouted, with the clock tree, base layers, pins, pin order and outline
unchanged against the grade's routed top. The mutants of the changed units
were 29 of 30 caught (one proved equivalent) and 19 of 20 in control logic
(one set aside), and coverage 99.6% of lines and 99.3% of branches.

The six runs recorded their figures in ``signoff.csv`` (``--record``), so
their record checks read N/A. The file was copied out of the release
checkout as soon as ``make signoff`` ended, before anything else ran there,
and is the committed ``runs/signoff.csv``: the 900 MHz rows are unchanged,
the grade's partition and top have new rows and ``mxu_top_1ghz_eco2`` its
first.

Project checks on the ECO'd grade top
-------------------------------------

.. code-block:: text

   scan_check: PASS, mxu_partition, 8 chains, longest 231
   scan_check: PASS, mxu_top, 48 chains, longest 319
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition SLVT 28.8%, ok
   slvt_share: mxu_top SLVT 0.2%, ok
   flat_timing: result mode func corner slow setup 30.1 hold 21.1
   flat_timing: result mode func corner fast setup 258.0 hold 6.1
   flat_timing: result mode mbist corner slow setup 30.1 hold 21.1
   flat_timing: result mode mbist corner fast setup 258.0 hold 6.1
   flat_timing: result mode shift corner slow setup 4931.0 hold 21.1
   flat_timing: result mode shift corner fast setup 5214.1 hold 6.1
   bist_netlist: session 2650 clk cycles from the START write to bist_done
   bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session
   shift-inert-check: PASS, no memory enable active in 800 shift cycles of each episode
   flat_clock: transition worst 46.4 at u_partition_nw/u_accumulator1.u_sram/wclk, limit 60 at the typical corner
   clock-check: PASS, every class of sinks clocked, transition within 60 ps at the typical corner
   xtalk-check: setup func slow coupling 2 slack 11.7
   xtalk-check: hold func fast coupling 0 slack 0.9
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final

The scan trace passed through all 48 chains with the used spare flops (the
synchronizer pair of group 18 and the ``pclk`` flop of group 00 on their
chains in order). On the grade's top before ECO 2 (``make checks-1ghz``)
every check passed as well, the crosstalk bound at +11.7 ps of setup and
+0.9 ps of hold. On the ECO'd 900 MHz top the project's checks gave
release 1.4's figures. ``make spare-report-1ghz`` gave 240 spares in 16
groups in the partition (1.01% of its cells, farthest logic cell 19.8 um
from a group) and 394 in 26 groups at the top (2.07%, 26.2 um), and
``make spare-report-eco2`` 376 still spare and 18 used, none untied.
The spares that ECO 2 took, with the nets on their pins (``eco2_*`` nets
are the change's own, the rest the base's):

.. code-block:: text

   spare_00_ao21_0      AO21x1_ASAP7_75t_R     A1=eco2_read_strobe A2=eco2_bit1_terms B=_07744_ Y=eco2_bit1_next
   spare_00_ao21_1      AO21x1_ASAP7_75t_R     A1=_12625_ A2=eco2_load_enable_value B=eco2_word_id Y=eco2_bit1_terms
   spare_00_inv_0       INVx1_ASAP7_75t_R      A=spare_00_pff_1_scan Y=eco2_load_enable_value
   spare_00_inv_1       INVx1_ASAP7_75t_R      A=eco2_load_enable_hold Y=eco2_load_enable_set
   spare_00_nor2_0      NOR2x1_ASAP7_75t_R     A=_07721_ B=_07734_ Y=eco2_word_id
   spare_00_oa21_0      OA21x2_ASAP7_75t_R     A1=spare_00_pff_1_scan A2=_12626_ B=_06153_ Y=eco2_load_enable_hold
   spare_00_pff_1       SDFHx1_ASAP7_75t_R     CLK=clknet_leaf_3_pclk D=eco2_load_enable_next QN=spare_00_pff_1_scan SE=net4913 SI=spare_00_pff_0_scan
   spare_09_nor2_0      NOR2x1_ASAP7_75t_R     A=eco2_ports_hold_value B=spare_18_ff_1_scan Y=eco2_ready_hold
   spare_13_inv_1       INVx1_ASAP7_75t_R      A=net8943 Y=eco2_ports_hold_value
   spare_14_buf_0       BUFx2_ASAP7_75t_R      A=apb_pwdata[1] Y=eco2_pwdata1_buffer
   spare_18_ff_0        SDFHx1_ASAP7_75t_R     CLK=clknet_leaf_41_clk D=eco2_stage1_next QN=spare_18_ff_0_scan SE=net5080 SI=_04234_
   spare_18_ff_1        SDFHx1_ASAP7_75t_R     CLK=clknet_leaf_41_clk D=eco2_stage2_next QN=spare_18_ff_1_scan SE=net5080 SI=spare_18_ff_0_scan
   spare_18_nor2_1      NOR2x1_ASAP7_75t_R     A=spare_18_ff_0_scan B=net4231 Y=eco2_stage2_next
   spare_20_nor2_1      NOR2x1_ASAP7_75t_R     A=spare_00_pff_1_scan B=net4231 Y=eco2_stage1_next
   spare_21_ao21_0      AO21x1_ASAP7_75t_R     A1=eco2_pwdata1_buffer A2=_12626_ B=eco2_load_enable_set Y=eco2_load_enable_next
   spare_21_inv_0       INVx1_ASAP7_75t_R      A=_07719_ Y=eco2_read_strobe
   spare_21_inv_1       INVx1_ASAP7_75t_R      A=eco2_word_id Y=eco2_word_id_n
   spare_21_oa21_0      OA21x2_ASAP7_75t_R     A1=_07719_ A2=eco2_word_id_n B=_07739_ Y=eco2_bit0_next


Hold buffers (``scripts/hold_buffers.py`` on the routed netlists): 329 in
the grade's top, 297 of them on its inputs, and 104 in its partition.

Hand-off sets
-------------

``make -j4 handoff THREADS=4`` ended at 23:23:30 UTC, 19 minutes 9 seconds
after the sign-off part, and built both sets: 48 files of the partition and
the ECO'd 900 MHz top in ``build/handoff``, then 48 files of the grade's
partition and its top after ECO 2 in ``build/handoff-1ghz``, each with its
manifest. Every group of the views agrees with the routed levels within its
bound, the largest port difference 0.4 ps (partition) and 0.8 ps (top) in
the 900 MHz set and 2.0 ps and 0.8 ps in the grade's set, none beyond 5 ps.
The 36 constraints files read back against sign-off with the largest
endpoint difference 0.009 ps, and every netlist proof and rail check passed.
Both manifests name commit 914498b and mark the tree dirty for
``runs/signoff.csv``, which the recorded runs had written.

Bad cases, budgets and floorplans
---------------------------------

``make handoff-bad`` refused every bad case on both sets. ``make
budget-report-eco2``, ``budget-report-eco1`` and ``budget-report-1ghz``
found no group over its budget at any corner; on the ECO'd grade top the
least hold margins at the fast corner are ``scan_in`` +8.5 ps,
``bist_fail`` +10.5 ps, ``drain_data`` +13.9 ps and ``op_*`` +15.4 ps
(Partition interface, section 1 GHz speed grade), the same figures as on
the working build's EC2c. ``make eco1-checks-bad`` refused the bad patch
netlist and the bad frozen table, ``make eco2-patch-bad`` the wrong change
and ``make spare-report-bad`` each of its three bad layouts (a group moved
away, a spare left untied, a spare on SLVT). ``make floorplan-check``
passed on the partition and the release 1.2 top (24 and 45 items), ``make
floorplan-check-1ghz`` on the grade's partition and top (25 and 45 items,
the partition's start utilization reported at 55.2%), and ``make
floorplan-check-1ghz-bad`` refused the grade's partition against another
outline. ``make checks-bad-eco1``, ``make checks-bad-1ghz`` and ``make
checks-bad-eco2`` each refused all twelve bad cases of the project's
checks. The whole run, sign-off to the last bad case, ended at 23:43:44
UTC, 2 hours 51 minutes 51 seconds after it started.

CI (``.ci/run`` with an empty HOME) passed at commit 737af07, the documents
after 914498b, in 14 minutes 41 seconds, 12 steps, while this run loaded
the machine, and again at commit 6f6028a, which holds this record, in 14
minutes 12 seconds, 12 steps.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - README
   * - Setup slack: GP2, GT2, EC2
     - +30.146, +85.554, +85.588 ps
     - +30.1, +85.6, +85.6 ps
   * - Hold slack: GP2, GT2, EC2
     - +6.445, +6.071, +6.094 ps
     - +6.4, +6.1, +6.1 ps
   * - Placed cells and cell area: GP2, GT2 and EC2
     - 23,818 and 3,058.20 um2; 19,064 and 3,105.71 um2 (both tops)
     - 23,818, 3,058.2 um2; 19,064, 3,105.7 um2
   * - Leakage and workload power: GP2; GT2; EC2
     - 0.336 mW, 26.53 mW; 0.779 mW, 146.79 mW; 0.779 mW, 146.79 mW
     - as this run
   * - IR drop, VDD and VSS: GP2; GT2 and EC2
     - 0.30%, 0.32%; 1.72%, 1.65%
     - as this run
   * - ``clk`` insertion and skew at SS: GP2; GT2; EC2
     - 150.9, 12.9 ps; 286.6, 50.0 ps; 286.6, 50.0 ps
     - as this run
   * - ECO 2 frozen: added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 37
     - 0, 0, 0, 0; 37
   * - Flat timing of EC2, setup at SS and hold at FF; crosstalk bound of GT2 and EC2
     - +30.1, +6.1 ps; +11.7, +0.9 ps
     - as this run
   * - BIST session on EC2's routed flat netlist; scan chains
     - 2,650 cycles; 48 at the top, longest 319
     - as this run
   * - Spares: partition, top, used
     - 240 (16 groups, 1.01%), 394 (26, 2.07%), 18 in 7 groups
     - as this run
