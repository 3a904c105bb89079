Release run of release 1.6 (R6, T14, E1, GP2, GT2, EC2)
========================================================

Release 1.6 was built once from a clean checkout of commit aac969b, with
``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. The checkout was not moved during the
run. The sign-off part started at 03:49:13 UTC on 2026-12-26 and ended at
07:27:22 UTC, 3 hours 38 minutes 9 seconds. It synthesized every level, built
the partition, the release 1.2 top and the ECO'd top and ran the sign-off
command on each, ran the project's checks on the ECO'd top, then built the
grade's partition and top with their spares, ran the sign-off command on
both and the project's checks on the grade's top, made ECO 2 on the grade's
routed top, checked the spares it took, ran the sign-off command on it, and
ran the project's checks and both spare reports on it. Then three
sequences ran side by side in the same checkout and build: ``make -j4
handoff THREADS=4`` then ``make handoff-bad``; ``make -j3 mutant-seeds
THREADS=4``, ``mutant-seeds-bad``, ``mutant-proofs`` and ``bench-misses``;
and ``make budget-report-eco2``, ``budget-report-eco1``,
``budget-report-1ghz``, ``eco1-checks-bad``, ``eco2-patch-bad
spare-report-bad``, ``floorplan-check floorplan-check-1ghz
floorplan-check-1ghz-bad``, ``checks-bad-eco1``, ``checks-bad-1ghz`` and
``checks-bad-eco2``, each with ``THREADS=4``. The whole run ended at
08:21:40 UTC, 4 hours 32 minutes 27 seconds after it started.

An earlier release run, from a clean checkout of commit 33ccd5f (the same
sources; aac969b and its parent change documents only), ended when its
machine was shut down, after five levels had passed. None of its results
are used here.

.. code-block:: text

   signoff: PASS, the partition, the top, the ECO'd top, the 1 GHz partition and top, the grade's top after ECO 2, and the project's checks

Layouts and netlists against release 1.5
----------------------------------------

Release 1.5's release build was not on this machine, so release 1.5
(commit 914498b) was built again from a clean checkout with an empty build
link and ``THREADS=8``, beside this run: ``make route-partition
route-top route-eco1 route-partition-1ghz route-top-1ghz route-eco2``. The
six final DEF files and the six synthesized netlists of this run equal
those of that build byte for byte:

.. code-block:: text

   build/layout/mxu_partition/final.def             equal
   build/synth/mxu_partition/mxu_partition.v        equal
   build/layout/mxu_top/final.def                   equal
   build/synth/mxu_top/mxu_top.v                    equal
   build/layout/mxu_top_eco1/final.def              equal
   build/synth/mxu_top_eco1/mxu_top.v               equal
   build/layout/mxu_partition_1ghz/final.def        equal
   build/synth/mxu_partition_1ghz/mxu_partition.v   equal
   build/layout/mxu_top_1ghz/final.def              equal
   build/synth/mxu_top_1ghz/mxu_top.v               equal
   build/layout/mxu_top_1ghz_eco2/final.def         equal
   build/synth/mxu_top_1ghz_eco2/mxu_top.v          equal

Every figure that the six runs recorded equals release 1.5's row in
``runs/signoff.csv``: the file that ``--record`` rewrote was copied out of
the checkout as soon as ``make signoff`` ended and shows no difference to
the committed file.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Bench, coverage, mutants and gate-level runs on the release 1.6 bench:

.. list-table:: Bench, coverage, mutants and gate-level runs of the release run
   :header-rows: 1

   * - Level
     - Bench (simulated, s)
     - Lines, branches (%)
     - Mutants caught, all and control
     - Gate-level runs
   * - ``mxu_partition``
     - 12 of 12 pass, 10.9
     - 100.0, 100.0
     - 29 of 30, 16 of 20
     - 24 of 24
   * - ``mxu_top``
     - 12 of 12 pass, 10.7
     - 99.6, 99.0
     - 29 of 30, 19 of 20
     - 24 of 24
   * - ``mxu_top_eco1``
     - 12 of 12 pass, 20.1
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24
   * - ``mxu_partition_1ghz``
     - 12 of 12 pass, 13.7
     - 100.0, 100.0
     - 29 of 30, 16 of 20
     - 24 of 24
   * - ``mxu_top_1ghz``
     - 12 of 12 pass, 16.7
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24
   * - ``mxu_top_1ghz_eco2``
     - 12 of 12 pass, 21.9
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24

The bench's simulated time is the sum over the twelve runs that sign-off
reports (``rtl_simulation_s``, limit 40 s), in this run's load of eight
threads of sign-off's own work. Every default draw leaves the survivors of
release 1.5 (partition 25, 93, 99, 100 and 103; top 6 and 93, 94 after
ECO 2), and coverage equals release 1.5's at every level.

Crossings and resets, from the runs' own lines (``phases`` and the reset
sweep):

.. list-table:: Crossings and resets in the release run
   :header-rows: 1

   * - Level
     - Phase bins met by ``phases``
     - Sessions over phases (cycles)
     - Reset sweep cases (bist, control, status)
     - Listed late aborts
   * - ``mxu_partition``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, status, uop_enable), pclk 10.424 ns
     - 2,645 to 2,646
     - 228, 24, 222, all pass
     - 27
   * - ``mxu_top``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, status, uop_enable), pclk 10.424 ns
     - 2,645 to 2,646
     - 228, 24, 222, all pass
     - 27
   * - ``mxu_top_eco1``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, status, uop_enable), pclk 10.424 ns
     - 2,645 to 2,646
     - 228, 24, 222, all pass
     - 30
   * - ``mxu_partition_1ghz``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, status, uop_enable), pclk 10.382 ns
     - 2,647 to 2,648
     - 249, 24, 240, all pass
     - 33
   * - ``mxu_top_1ghz``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, status, uop_enable), pclk 10.382 ns
     - 2,647 to 2,648
     - 252, 24, 240, all pass
     - 33
   * - ``mxu_top_1ghz_eco2``
     - every crossing 20 of 20 (apb_write, bist_done, bist_start, load_enable, status, uop_enable), pclk 10.370 ns
     - 2,654 to 2,655
     - 252, 48, 240, all pass
     - 33

Project checks
--------------

The project's checks passed on the ECO'd 900 MHz top (``make
checks-eco1``), on the grade's top (``make checks-1ghz``) and on the grade's
top after ECO 2 (``make checks-eco2``), with release 1.5's figures. On the
grade's top after ECO 2:

.. code-block:: text

   scan_check: PASS, mxu_partition, 8 chains, longest 231
   scan_check: PASS, mxu_top, 48 chains, longest 319
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition SLVT 28.8%, ok
   slvt_share: mxu_top SLVT 0.2%, ok
   flat_timing: result mode func corner slow setup 30.1 hold 21.1
   flat_timing: result mode func corner fast setup 258.0 hold 6.1
   bist_netlist: session 2650 clk cycles from the START write to bist_done
   bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session
   shift-inert-check: PASS, no memory enable active in 800 shift cycles of each episode
   flat_clock: transition worst 46.4 at u_partition_nw/u_accumulator1.u_sram/wclk, limit 60 at the typical corner
   xtalk-check: setup func slow coupling 2 slack 11.7
   xtalk-check: hold func fast coupling 0 slack 0.9
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final

On the ECO'd 900 MHz top: scan 48 chains, longest 350; SLVT 2.7% and 0.0%;
flat timing setup +40.9 ps at SS and hold +2.6 ps at FF in func and mbist;
BIST 2,646 cycles; worst clock-pin transition 46.3 ps at TT; crosstalk
bound +21.8 ps setup and +0.6 ps hold. ``make spare-report-1ghz`` and
``spare-report-eco2`` gave 240 spares in 16 groups in the partition
(farthest logic cell 19.8 um) and 394 in 26 groups at the top (26.2 um),
every unused spare tied.

Mutant draws with seeds 2 to 4
------------------------------

``make -j3 mutant-seeds THREADS=4`` ran sign-off's mutant check with seeds
2, 3 and 4 on ``mxu_partition``, ``mxu_top``, ``mxu_top_eco1`` and
``mxu_top_1ghz_eco2``, each in its own folder, and tabulated them:

.. code-block:: text

   | Level | Seed | Drawn | Caught | Proved | Set aside | Survivors | Bar |
   |---|---|---|---|---|---|---|---|
   | mxu_partition | 2 (all) | 30 | 29 | 3 | 1 | 30 | pass |
   | mxu_partition | 2 (control) | 20 | 17 | 0 | 2 | 92, 100, 111 | pass |
   | mxu_partition | 3 (all) | 30 | 30 | 0 | 0 | none | pass |
   | mxu_partition | 3 (control) | 20 | 14 | 1 | 0 | 90, 97, 99, 100, 102, 103 | pass |
   | mxu_partition | 4 (all) | 30 | 30 | 0 | 0 | none | pass |
   | mxu_partition | 4 (control) | 20 | 16 | 2 | 0 | 95, 100, 105, 108 | pass |
   | mxu_top | 2 (all) | 30 | 29 | 3 | 1 | 16 | pass |
   | mxu_top | 2 (control) | 20 | 18 | 0 | 0 | 97, 109 | pass |
   | mxu_top | 3 (all) | 30 | 29 | 0 | 0 | 7 | pass |
   | mxu_top | 3 (control) | 20 | 18 | 0 | 0 | 90, 91 | pass |
   | mxu_top | 4 (all) | 30 | 27 | 1 | 0 | 13, 25, 26 | pass |
   | mxu_top | 4 (control) | 20 | 16 | 0 | 0 | 93, 99, 105, 107 | pass |
   | mxu_top_eco1 | 2 (all) | 30 | 29 | 3 | 1 | 16 | pass |
   | mxu_top_eco1 | 2 (control) | 20 | 19 | 0 | 0 | 97 | pass |
   | mxu_top_eco1 | 3 (all) | 30 | 29 | 0 | 0 | 7 | pass |
   | mxu_top_eco1 | 3 (control) | 20 | 18 | 0 | 0 | 90, 91 | pass |
   | mxu_top_eco1 | 4 (all) | 30 | 27 | 1 | 0 | 13, 25, 26 | pass |
   | mxu_top_eco1 | 4 (control) | 20 | 16 | 0 | 0 | 94, 100, 106, 108 | pass |
   | mxu_top_1ghz_eco2 | 2 (all) | 30 | 29 | 3 | 1 | 16 | pass |
   | mxu_top_1ghz_eco2 | 2 (control) | 20 | 19 | 0 | 0 | 97 | pass |
   | mxu_top_1ghz_eco2 | 3 (all) | 30 | 29 | 0 | 0 | 7 | pass |
   | mxu_top_1ghz_eco2 | 3 (control) | 20 | 18 | 0 | 0 | 90, 91 | pass |
   | mxu_top_1ghz_eco2 | 4 (all) | 30 | 27 | 1 | 0 | 13, 25, 26 | pass |
   | mxu_top_1ghz_eco2 | 4 (control) | 20 | 16 | 0 | 0 | 94, 100, 106, 108 | pass |

Every draw meets sign-off's bars, and the table's own check passed
(``mutant-table: PASS, 12 runs read``). Verification, section Mutants,
gives the answer to each of the 51 survivors (32 caught by an assertion, 9
proved, 10 listed), with the default draws of this run's sign-off. ``make
mutant-seeds-bad`` showed the table failing on a run without a report.
``make mutant-proofs`` passed its three SBY jobs (``bist_address_reset``,
``bist_write_case`` and ``sequencer_entry_reset``). ``make bench-misses``
failed, as it must while the listed miss is seen, at both of its levels:

.. code-block:: text

   BENCH FAIL: BIST handshake, rst_n, 12 clk cycles: session aborted although the ports reopened at clk edge 12 after START, 0 cycles before rst_n fell (cycle 4908)
   BENCH FAIL: BIST handshake, rst_n, 10 clk cycles: session aborted although the ports reopened at clk edge 10 after START, 0 cycles before rst_n fell (cycle 3982)
   bench-misses: FAIL, the late BIST abort of tb/pending is still seen at 2 levels

Hand-off sets, bad cases, budgets and floorplans
------------------------------------------------

``make -j4 handoff THREADS=4`` built both sets: 48 files of the partition
and the ECO'd 900 MHz top in ``build/handoff`` and 48 of the grade's
partition and its top after ECO 2 in ``build/handoff-1ghz``, each manifest
naming commit aac969b with a clean tree (the recorded figures left
``runs/signoff.csv`` unchanged). Every view group agrees with the routed
levels within its bound, none beyond 5 ps; the 36 constraints files read
back against sign-off within 0.009 ps at every endpoint; every netlist
proof and rail check passed. ``make handoff-bad`` refused every bad case on
both sets.

``make budget-report-eco2``, ``budget-report-eco1`` and
``budget-report-1ghz`` found no group over its budget in any of their 12
mode and corner reports. ``make eco1-checks-bad`` refused its bad cases,
``eco2-patch-bad`` the wrong change and ``spare-report-bad`` each of its
three bad layouts. ``make floorplan-check`` and ``floorplan-check-1ghz``
passed, and ``floorplan-check-1ghz-bad`` refused the grade's partition
against another outline.``make checks-bad-eco1``, ``checks-bad-1ghz`` and
``checks-bad-eco2`` each refused all twelve bad cases of the project's checks.

CI (``.ci/run`` with an empty HOME) passed at commit aac969b, from a clean
checkout, in 28 minutes 21 seconds, 12 steps, while this run's sign-off
loaded the machine, and at commit ed8ca2e, which holds this record, in 20
minutes 21 seconds, 12 steps, with nothing else running. The sign-off
checks of the sources (lock, design, bench, coverage and mutants) of the
four levels that CI checks take about 14 minutes of it, run one level
after another. Release 1.5's CI took 14 to 15 minutes on another machine
with the bench of release 1.5.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - README
   * - Setup slack at SS: E1, R6; EC2, GP2
     - +192.825, +40.895; +85.588, +30.146 ps
     - +192.8, +40.9; +85.6, +30.1 ps
   * - Hold slack at FF: E1, R6; EC2, GP2
     - +2.557, +6.990; +6.094, +6.445 ps
     - +2.6, +7.0; +6.1, +6.4 ps
   * - Flat timing, setup at SS and hold at FF: E1; EC2
     - +40.9, +2.6 ps; +30.1, +6.1 ps
     - as this run
   * - IR drop, VDD and VSS: E1; R6; EC2; GP2
     - 1.62%, 1.49%; 0.28%, 0.30%; 1.72%, 1.65%; 0.30%, 0.32%
     - as this run
   * - Cycle figures: pass, load element, load pass, drain tile; E1 and EC2
     - 1,024, 128, 136, 128
     - as this run
   * - BIST on the routed flat netlist: E1; EC2
     - 2,646; 2,650 cycles
     - as this run
   * - Bench: runs, simulated time: E1, R6; EC2, GP2
     - 12 each; 20.1, 10.9; 21.9, 13.7 s
     - as this run
   * - Mutants caught and coverage: E1 and EC2; R6 and GP2
     - 29 of 30, 19 of 20, 99.6%, 99.3%; 29 of 30, 16 of 20, 100%, 100%
     - as this run
   * - Placed cells: E1, R6; EC2, GP2
     - 19,023, 22,118; 19,064, 23,818
     - as this run
   * - SLVT: E1, R6; EC2, GP2
     - 0.0%, 2.7%; 0.2%, 28.8%
     - as this run
   * - Scan chains, longest: E1; EC2
     - 48, 350; 48, 319
     - as this run
   * - Clock-pin transition at TT: E1; EC2
     - 46.3; 46.4 ps
     - as this run
   * - Workload power: E1, R6; EC2, GP2
     - 133.76, 23.95; 146.79, 26.53 mW
     - as this run
