Release run of release 1.4 (R6, T14, E1, GP1, GT1)
===================================================

Release 1.4 was built once from a clean checkout of commit 5ef11a6, with
``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``, followed by ``make -j4 handoff
THREADS=4``, ``make handoff-bad``, ``make budget-report-eco1``, ``make
budget-report-1ghz``, ``make checks-bad-eco1``, ``make checks-bad-1ghz``,
``make eco1-checks-bad`` and ``make floorplan-check floorplan-check-1ghz
floorplan-check-1ghz-bad``, each with ``THREADS=8`` unless given, in the
same checkout and build. The sign-off part started at 10:05:16 UTC on
2026-12-25 and ended at 12:21:48 UTC, 136 minutes 32 seconds. It synthesized every level, built the
partition, the release 1.2 top and the ECO'd top and ran the sign-off
command on each, ran the project's checks on the ECO'd top, then built the
1 GHz grade's partition and top, ran the sign-off command on both and the
project's checks on the grade's top.

The DEF files of the partition, the top and the ECO'd top equal those of the
release run of release 1.3 byte for byte, so the 900 MHz levels rebuild
unchanged. The grade's DEF files equal those of runs GP1 and GT1 on the
working build (runs/grade-1ghz.rst), and every recorded figure of the five
runs equals GP1's and GT1's recorded rows and release 1.3's.

.. code-block:: text

   signoff: PASS, the partition, the top, the ECO'd top, the 1 GHz partition and top, and the project's checks

Release 1.4 is commit b03d4db. It differs from 5ef11a6 in two make recipes
that neither ``make signoff`` nor ``make handoff`` runs, and in documents.
The missing-file bad case of the project's checks (``flow/checks.mk``) now
names the missing netlist outright, because the grade's checks name both
netlists and a missing stage alone left the case passing there (found by
``make checks-bad-1ghz`` on the working build). CI's check of the grade's
levels runs the design group beside the lock, since a lock-only run judges
nothing in a checkout that has no lock beside it. The release checkout was
moved to b03d4db at 12:23:54 UTC, during the hand-off of the 900 MHz set, so
the grade's hand-off set and every later step ran at b03d4db on the same
build.

Sign-off verdicts of the 1 GHz grade
------------------------------------

The verdicts of the 900 MHz levels are those of release 1.3, check by check
(runs/release-1.3.rst).

.. code-block:: text

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  slack        54 of 54 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  crossings    10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The five runs recorded their figures in ``signoff.csv`` (``--record``), so
their record checks read N/A. The file was copied out of the release
checkout as soon as ``make signoff`` ended, before anything else ran there,
and is the committed ``runs/signoff.csv``.

Project checks
--------------

On the ECO'd top the project's checks gave every figure of release 1.3's
run (runs/release-1.3.rst), the crosstalk bound +21.8 ps of setup and +0.6
ps of hold among them. On the 1 GHz top:

.. code-block:: text

   scan_check: PASS, mxu_partition, 8 chains, longest 227
   scan_check: PASS, mxu_top, 48 chains, longest 315
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition SLVT 29.5%, ok
   slvt_share: mxu_top SLVT 0.3%, ok
   flat_timing: result mode func corner slow setup 32.0 hold 20.5
   flat_timing: result mode func corner fast setup 305.4 hold 6.5
   flat_timing: result mode mbist corner slow setup 32.0 hold 20.5
   flat_timing: result mode mbist corner fast setup 305.4 hold 6.5
   flat_timing: result mode shift corner slow setup 4988.2 hold 20.5
   flat_timing: result mode shift corner fast setup 5225.4 hold 6.5
   bist_netlist: resets released, clk period 1.000 ns, pclk period 10.000 ns
   bist_netlist: session 2650 clk cycles from the START write to bist_done
   bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session
   shift-inert-check: PASS, no memory enable active in 800 shift cycles of each episode
   flat_clock: skew clk overall 68.8 from 253.4 at u_load_port.offer_data[47]$_DFF_P_/CLK to 322.2 at u_bank_a1.u_sram/clk
   flat_clock: transition worst 46.4 at u_partition_nw/u_accumulator1.u_sram/rclk, limit 60 at the typical corner
   clock-check: PASS, every class of sinks clocked, transition within 60 ps at the typical corner
   xtalk-check: setup func slow coupling 2 slack 14.2
   xtalk-check: hold func fast coupling 0 slack 1.1
   xtalk-check: PASS, setup with coupling at 2 times and hold with coupling at 0 times in func shift
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final

The BIST sessions on the routed flat netlist ran with ``clk`` at 1.0 ns,
with faults in an element bank (``u_bank_b1``, result bit 3), a scale bank
(``u_scale_b``, bit 5) and an accumulator of ``u_partition_se`` (bit 13),
each in its own bit alone, and a core reset 1,200 cycles into a session
aborted it. The flat clock report gives ``clk`` at the spine's 4,723
registers a mean of 278.9 ps at SS, 206.0 ps at TT and 164.5 ps at FF, the
partitions' registers 4.6 to 9.9 ps later at SS, and a skew of 68.8 ps at
SS and 41.2 ps at FF, from an early-clocked load port data register to a
bank's clock pin.

Hand-off sets
-------------

``make -j4 handoff THREADS=4`` took 24 minutes 22 seconds and built both
sets: 48 files of the partition and the ECO'd top in ``build/handoff``, then
48 files of the grade's partition and top in ``build/handoff-1ghz``, each
with its manifest. In the 900 MHz set every group of the views agrees with
the routed levels within 0.4 ps (partition) and 0.8 ps (top), as in release
1.3; in the grade's set within 0.4 ps and 0.7 ps. The 18 constraints files
of each set read back against sign-off with the largest endpoint difference
0.008 ps (900 MHz) and 0.009 ps (1 GHz), and every netlist proof and rail
check passed. The 900 MHz set's manifest names commit 5ef11a6's successor
b03d4db, since the checkout was moved before it was written, and both
manifests mark the tree dirty for ``runs/signoff.csv``, which the recorded
runs had written.

Bad cases, budgets and floorplans
---------------------------------

``make handoff-bad`` refused every bad case on both sets: the constraints
file that sources a file, both read-back files with a moved budget, all 8
bad netlist copies, and both moved views. ``make budget-report-eco1`` and
``make budget-report-1ghz`` found no group over budget; the ECO'd top's
report equals release 1.3's, and the grade's gives the tables of the
partition interface (section 1 GHz speed grade). ``make checks-bad-eco1``
and ``make checks-bad-1ghz`` each refused all twelve bad cases of the
project's checks, the missing-file case among them at b03d4db. ``make
eco1-checks-bad`` refused the bad patch netlist and the bad frozen table.
``make floorplan-check`` passed on the partition and the release 1.2 top (24
and 45 items), ``make floorplan-check-1ghz`` on the grade's partition and
top (25 and 45 items, the partition's outline equal to the 900 MHz
partition's, its start utilization reported at 55.2%), and ``make
floorplan-check-1ghz-bad`` refused the grade's partition against another
outline. The whole run, sign-off to the last bad case, ended at 13:19:00
UTC, 3 hours 13 minutes 44 seconds after it started.

The scan inputs' hold figures of the grade (runs/grade-1ghz.rst) come from
``make scan-input-report-1ghz`` on the working build's GT1, whose DEF and
sign-off parasitics equal this run's; the report was added after b03d4db
and was not run here. CI (``.ci/run`` with an empty HOME) passed at b03d4db
in 21 minutes 28 seconds, 10 steps, while this run was loading the
machine.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - README
   * - Setup slack, 1 GHz partition and top
     - +32.02 ps, +130.68 ps
     - +32.0 ps, +130.7 ps
   * - Hold slack, 1 GHz partition and top
     - +6.20 ps, +6.79 ps
     - +6.2 ps, +6.8 ps
   * - Flat timing of the 1 GHz top, setup at SS and hold at FF
     - +32.0 ps, +6.5 ps
     - +32.0 ps, +6.5 ps
   * - Placed cells and cell area, 1 GHz partition and top
     - 23,395 and 3,011.02 um2; 18,388 and 3,065.63 um2
     - 23,395, 3,011.0 um2; 18,388, 3,065.6 um2
   * - SLVT share, 1 GHz partition and top
     - 29.5%, 0.3%
     - 29.5%, 0.3%
   * - Leakage and workload power, 1 GHz partition and top
     - 0.335 mW, 26.35 mW; 0.779 mW, 145.98 mW
     - 0.335 mW, 26.35 mW; 0.779 mW, 145.98 mW
   * - IR drop, 1 GHz top and partition (VDD, VSS)
     - 1.72%, 1.64%; 0.30%, 0.32%
     - 1.72%, 1.64%; 0.30%, 0.32%
   * - BIST session at 1 GHz, ``pass_cycles``, load and drain figures
     - 2,650; 1,024; 128, 136, 128
     - 2,650; 1,024; 128, 136, 128
   * - Crosstalk bound, 1 GHz top
     - setup +14.2 ps, hold +1.1 ps
     - +14.2 ps, +1.1 ps
   * - Clock, 1 GHz top: sign-off latency and skew at SS; worst TT transition
     - 290.6 ps, 56.4 ps; 46.4 ps
     - 290.6 ps, 56.4 ps; 46.4 ps
   * - Least hold margins at FF on the partition pins, 1 GHz
     - ``drain_data`` +7.7 ps, ``op_*`` +8.6 ps
     - +7.7 ps, +8.6 ps
   * - 900 MHz levels (R6, T14, E1)
     - every recorded figure equal to release 1.3's
     - release 1.3's figures
