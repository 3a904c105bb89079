Release run of release 1.3 (R6, T14, E1)
=========================================

Release 1.3 was built once from a clean checkout of commit 7874fc7, with
``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``, followed by ``make handoff``, ``make
handoff-bad``, ``make budget-report-eco1``, ``make checks-bad-eco1``,
``make eco1-checks-bad`` and ``make floorplan-check``, each with
``THREADS=8``, in the same checkout and build. The sign-off part started at
05:27:29 UTC on 2026-12-25 and ended at 06:33:56 UTC, 66 minutes 27
seconds. It synthesized the partition, the top and the patched top, built
the partition to GDS with its views, ran the sign-off command on the
partition, built the release 1.2 top and ran the sign-off command on it,
applied ECO 1 to the routed top and ran the sign-off command on the ECO'd
top, and then ran the project's checks on the ECO'd top's routed netlist
with sign-off's parasitics.

Its layouts are runs R6 (partition), T14 (release 1.2 top) and E1 (ECO'd
top). The DEF files of the partition and the top equal those of the release
run of release 1.2 byte for byte, so the release 1.2 databases rebuild
unchanged, and the ECO'd top's DEF and GDS equal those of run E1e on the
working build (runs/eco1.rst).

.. code-block:: text

   signoff: PASS, the partition, the top, the ECO'd top and the project's checks

Sign-off verdicts
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          29 of 29 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The three runs recorded their figures in ``signoff.csv`` (``--record``), so
their record checks read N/A. The file was copied out of the release
checkout as soon as ``make signoff`` ended, before anything else ran there,
and is the committed ``runs/signoff.csv``. The partition's and the top's
rows equal those that release 1.2 committed.

Project checks on the ECO'd top
-------------------------------

.. code-block:: text

   synth_slvt_share_pct 6.7
   synth_slvt_share_pct 0.0
   synth_slvt_share_pct 0.1
   scan_check: PASS, mxu_partition, 8 chains, longest 227
   scan_check: PASS, mxu_top, 48 chains, longest 350
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition SLVT 2.7%, ok
   slvt_share: mxu_top SLVT 0.0%, ok
   flat_timing: result mode func corner slow setup 40.9 hold 21.3
   flat_timing: result mode func corner fast setup 404.3 hold 2.6
   flat_timing: result mode mbist corner slow setup 40.9 hold 21.3
   flat_timing: result mode mbist corner fast setup 404.3 hold 2.6
   flat_timing: result mode shift corner slow setup 4990.1 hold 21.3
   flat_timing: result mode shift corner fast setup 5231.3 hold 2.6
   timing-check: PASS, no negative setup or hold slack in func mbist shift at slow fast, routed parasitics
   bist_netlist: session 2646 clk cycles from the START write to bist_done
   bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session
   shift-inert-check: PASS, no memory enable active in 800 shift cycles of each episode
   clock-check: PASS, every class of sinks clocked, transition within 60 ps at the typical corner
   xtalk-check: setup func slow coupling 2 slack 21.8
   xtalk-check: hold func slow coupling 0 slack 8.1
   xtalk-check: hold func fast coupling 0 slack 0.6
   xtalk-check: hold shift fast coupling 0 slack 0.6
   xtalk-check: PASS, setup with coupling at 2 times and hold with coupling at 0 times in func shift
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final

The scan shift simulation passes through all 48 chains with the ECO's 1,036
new flops on the spine's 15 ``clk`` chains (246 to 350 flops, eight at 350).
The flat clock report gives ``clk`` at the spine's 4,723 registers a mean of
280.4 ps at SS, 206.7 ps at TT and 164.6 ps at FF from an ideal edge at the
pin (release 1.2: 275.5, 202.9, 161.5 ps), each partition's registers within
2.6 ps earlier to 2.7 ps later, and a skew of 48.6 ps at SS and 39.5 ps at
FF (43.7 and 31.1 ps), at SS between two of the new entries' registers. The
worst clock-pin transition at TT stays 46.3 ps, at an accumulator's read
clock. The crosstalk bound's worst hold path is release 1.2's, ``scan_in[39]``
into ``u_broadcast.north_b[29]``, 0.2 ps closer than in release 1.2
(runs/eco1.rst).

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - README
   * - Setup slack, partition, top and ECO'd top
     - +40.90 ps, +190.70 ps, +192.83 ps
     - +40.9 ps, +190.7 ps, +192.8 ps
   * - Hold slack, partition, top and ECO'd top
     - +6.99 ps, +3.81 ps, +2.56 ps
     - +7.0 ps, +3.8 ps, +2.6 ps
   * - Power, partition and ECO'd top
     - 23.95 mW, 133.76 mW
     - 23.9 mW, 133.76 mW (133.8 mW)
   * - Cell area, partition, top and ECO'd top
     - 2,889.7 um2, 2,555.9 um2, 3,061.3 um2
     - 2,555.9 um2 and 3,061.3 um2 (top)
   * - Placed cells without taps and fillers, ECO'd spine and partition
     - 19,023 and 22,118, 107,495 in all
     - 19,023 and 22,118, 107,495 in all
   * - IR drop, ECO'd top (VDD, VSS) and partition (VDD, VSS)
     - 1.62%, 1.49%; 0.28%, 0.30% (reports)
     - 1.62%, 1.49%; 0.28%, 0.30%
   * - ECO targets
     - 128, 136 and 128 cycles; pass cycles 1,024; BIST 2,646 cycles
     - the same
   * - Frozen check
     - 3,497 cells added, 1,339 removed, 0 resized, 0 moved, 7,545 nets rerouted
     - the same
   * - Hold buffers of the spine (load port inputs, scan steps)
     - 810 (724, 30), by ``scripts/hold_buffers.py`` on E1's netlist
     - the same

Hand-off set
------------

``make handoff`` ran at commit 7874fc7 on the same build, one job at a time
with ``THREADS=8``, from 06:33:56 to 07:10:25 UTC (36 min 29 s), and wrote
48 files. The top's files are those of the ECO'd top (E1): the hand-off
reads each level's layout and sign-off run through links under the build
folder, and the top's link names ``mxu_top_eco1``. The manifest names the
partition's and the ECO'd top's sign-off reports, both PASS, and marks the
tree dirty in one file, the ``signoff.csv`` that the run recorded.

.. code-block:: text

   sdc_readback: mxu_partition: 9 modes and corners read back within the limit, listed in build/handoff-work/sdc_readback/mxu_partition.tsv
   sdc_readback: mxu_top: 9 modes and corners read back within the limit, listed in build/handoff-work/sdc_readback/mxu_top.tsv
   view_compare: PASS, 144 group figures of mxu_partition, 0 beyond 5 ps and each listed within its bound
   view_compare: PASS, 198 group figures of mxu_top, 0 beyond 5 ps and each listed within its bound
   netlist proof: mxu_top plain: equal, 21759 of 21759 points compared, 6640 inputs and register outputs matched
   netlist proof: mxu_top supply: equal, 21759 of 21759 points compared, 6642 inputs and register outputs matched
   netlist_check: supply PASS, 363341 instances, 726682 supply pins on VDD and VSS
   handoff_manifest: 48 files at commit 7874fc7083db (dirty, 1 tracked files changed), written to build/handoff/MANIFEST.tsv

- Constraints: all 18 files read back within 0.008 ps of sign-off at every
  endpoint, with the same worst setup and hold and no reference gap.
- Views: every port group of the partition agrees with the routed level
  within 0.4 ps and of the ECO'd top within 0.8 ps (largest: ``drain_*``
  early at SS). The findings list is empty. The top's views give ``clk``
  280.4, 206.7 and 164.7 ps at SS, TT and FF, within 0.1 ps of the flat
  clock report.
- Netlists: both levels' netlists, with and without supply pins, are proven
  equal to sign-off's, and every supply pin is on its rail.

``make handoff-bad`` refused every bad case (07:10 to 07:12 UTC):

.. code-block:: text

   handoff-sdc-bad: PASS, the bad file was refused
   handoff-sdc-readback-bad: PASS, both files with a moved budget were refused
   handoff-netlist-bad: PASS, all 8 bad copies refused
   handoff-views-bad: PASS, the view with --pins 'op_*' --type setup_rising --shift 20 was refused
   handoff-views-bad: PASS, the view with --pins 'drain_data*' --type rising_edge --shift -20 was refused

The read-back's bad case moves ``drain_ready``'s budget by 50 ps; on the
ECO'd top its worst path, into the output register's clock gate, stands at
+222.6 ps at SS against +192.8 ps for the worst of all, so moved it becomes
the worst and the case is refused for the worst setup as well.

Budgets, bad cases and floorplan
--------------------------------

.. code-block:: text

   budget-report: wrote build/checks-eco1/budgets/budgets.txt, setup at the slow corner and hold at every corner, 0 findings over budget

The partition interface gives the tables. Every group meets its budget at
each corner. ``drain_data`` needs up to 27.8 ps at FF against the partition's
40 ps (12.2 ps left; release 1.2: 15.5 ps), and the least margin of an input
group with a budget is 14.5 ps, ``op_a_elements[31]`` of ``u_partition_sw``
at FF.

.. code-block:: text

   checks-bad: PASS, every check refused its bad case
   eco1-patch-bad: PASS, the bad netlist was refused
   eco1-frozen-bad: PASS, the bad table was refused
   check_floorplan: mxu_top: 45 passed, 0 failed

``make checks-bad-eco1`` ran the twelve bad cases of the project's checks
with the ECO'd top's netlist, scan order and patched RTL, and each was
refused. ``make eco1-checks-bad`` showed the ECO's own checks refusing a
patched netlist whose new counter bit is clocked from an old entry's gated
clock, and a frozen table that lost one removed cell. ``make
floorplan-check`` passed on both placed levels; the ECO keeps the top's
outline, pins and start placement, which sign-off's frozen check holds.
Everything after the sign-off part ended at 07:22:58 UTC.

Not run in the release run: ``make checks`` and ``make budget-report`` on
the release 1.2 top, whose sign-off passed here and whose layouts equal
release 1.2's byte for byte (runs/release-1.2.rst has their figures).
