Release run of release 1.1 (R5, T13)
=====================================

Release 1.1 was built once from a clean checkout of commit e5522de, with
``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--record`` at the default four threads, followed by ``make
handoff`` and ``make handoff-bad`` in the same checkout and build (see
"Hand-off set" for the one commit between them). The sign-off part
started at 18:25:58 UTC on 2026-12-24 and ended at 19:40:05 UTC,
74 minutes 7 seconds (user time 214 minutes) in all. It synthesized both levels, built the partition to GDS
with its views, ran the sign-off command on the partition, built the top on
the partition's views, ran the sign-off command on the top, and then the
project's checks on the routed netlists with sign-off's parasitics. Both
sign-off runs recorded their figures in ``signoff.csv`` (``--record``), so
their record check reads N/A in this run; the file from this run is the one
committed.

Its layouts are runs R5 (partition) and T13 (top). R5 is the layout of R4
built again from the same scripts, with its views now written on sign-off's
extraction. T13 is the top built on those views with its hold repaired to
8 ps beyond the uncertainty.

.. code-block:: text

   signoff: PASS, both levels and the project's checks
   real	74m7.163s

The first attempt
-----------------

A release run of commit 31ca700, whose top repaired hold to 3 ps beyond the
uncertainty, ran from 16:40:47 to 17:55:31 UTC (74 min 43 s). Both levels
gave SIGNOFF PASS (its top is run T12: setup +228.4 ps, hold +3.5 ps), and
every project check passed but the crosstalk bound:

.. code-block:: text

   xtalk-check: setup func slow coupling 2 slack 7.4
   xtalk-check: hold func slow coupling 0 slack 12.5
   xtalk-check: hold func fast coupling 0 slack -0.1
   xtalk-check: FAIL, negative hold slack -0.1 in mode func at fast with coupling at 0 times
   xtalk-check: hold shift fast coupling 0 slack -0.1
   xtalk-check: FAIL, negative hold slack -0.1 in mode shift at fast with coupling at 0 times
   signoff: FAIL: checks

The failing path runs from ``scan_in[47]`` through one buffer to the scan
input of ``u_control.u_apb_registers.apb_prdata[19]``. Sign-off times it at
+5.8 ps, so the coupling of its port wire is worth 5.9 ps of hold, more than
the 3 ps that the top's repair kept beyond the uncertainty. The margin is
now 8 ps (``flow/mxu_top/setup.tcl``), which adds 741 cells to the top; on
the rebuilt top the bound read +5.4 ps before this run, with the top's wires
extracted for its views, which equal sign-off's. That attempt's hand-off set
was not built.

A start of the same commit a minute earlier, in a checkout that had no
copy of the specification's lock beside it, was stopped when sign-off
reported its lock check as N/A.

Sign-off verdicts
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  bench        15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  coverage     3 of 3 items passed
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

Project checks
--------------

.. code-block:: text

   slvt_share_pct 6.7
   slvt_share_pct 0.0
   scan-check: PASS, every chain of both levels
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition (build/layout/mxu_partition/final.v): 22951 cells, SLVT 532, LVT 14562, RVT 7857, 91494 tap, fill and decap cells and 2 blocks left out
   slvt_share: mxu_partition SLVT 2.3%, ok
   slvt_share: mxu_top (build/layout/mxu_top/final.v): 19002 cells, SLVT 0, LVT 564, RVT 18438, 355383 tap, fill and decap cells and 10 blocks left out
   slvt_share: mxu_top SLVT 0.0%, ok
   slvt_share: PASS, every level at or under 35% SLVT
   flat_timing: result mode func corner slow setup 35.9 hold 26.1
   flat_timing: result mode func corner fast setup 399.1 hold 7.2
   flat_timing: result mode mbist corner slow setup 35.9 hold 26.1
   flat_timing: result mode mbist corner fast setup 399.1 hold 7.2
   flat_timing: result mode shift corner slow setup 4997.7 hold 26.1
   flat_timing: result mode shift corner fast setup 5234.5 hold 7.2
   timing-check: PASS, no negative setup or hold slack in func mbist shift at slow fast, routed parasitics
   bist_netlist: session 2646 clk cycles from the START write to bist_done
   bist_netlist: PASS, BIST_RESULT 00000000 as expected
   bist_netlist: PASS, BIST_RESULT 00000008 as expected
   bist_netlist: PASS, BIST_RESULT 00000020 as expected
   bist_netlist: PASS, BIST_RESULT 00002000 as expected
   bist_netlist: PASS, BIST_RESULT 00000008 as expected after the aborted session
   bist-check: PASS, all 14 memories pass, each fault shows in its own bit alone, and a core reset aborts a session
   shift-inert-check: PASS, no memory enable active in 800 shift cycles of each episode
   clock-check: PASS, every class of sinks clocked, transition within 60 ps at the typical corner
   xtalk-check: setup func slow coupling 2 slack 7.4
   xtalk-check: hold func slow coupling 0 slack 26.5
   xtalk-check: hold func fast coupling 0 slack 5.4
   xtalk-check: setup shift slow coupling 2 slack 4983.8
   xtalk-check: hold shift slow coupling 0 slack 26.5
   xtalk-check: hold shift fast coupling 0 slack 5.4
   xtalk-check: PASS, setup with coupling at 2 times and hold with coupling at 0 times in func shift
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final
   signoff: PASS, both levels and the project's checks

Figures against the records and the README
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded by this run
     - README
   * - Setup slack, partition and top
     - +35.95 ps, +228.93 ps
     - +36.0 ps, +228.9 ps
   * - Hold slack, partition and top
     - +7.17 ps, +9.26 ps
     - +7.2 ps, +9.3 ps
   * - Power, partition and top
     - 24.03 mW, 134.03 mW
     - 24.0 mW, 134.0 mW
   * - Cell area, partition and top
     - 2,951.0 um2, 2,743.5 um2
     - not given
   * - Wire length, partition and top
     - 107,024 um, 307,394 um
     - not given
   * - Die area, partition and top
     - 6,638.4 um2, 50,844.3 um2
     - 6,638 um2 (76.4 x 86.9 um), 50,844 um2 (272.9 x 186.3 um)
   * - Pass cycles
     - 1,024
     - 1,024
   * - BIST session, partition and top benches
     - 2,646, 2,646
     - 2,646
   * - Synthesized cells, partition and top
     - 20,521, 10,506
     - not given
   * - Timed endpoints, exceptions, excepted endpoints (top)
     - 30,059, 12, 794
     - not given
   * - IR drop, top (VDD, VSS) and partition
     - not recorded; 1.62%, 1.49%; 0.30% in the reports
     - 1.62%, 1.49%; 0.30%
   * - Placed cells, spine and partition
     - not recorded; 19,002 and 22,951 in the reports
     - 19,002 and 22,951, 110,806 in all

Hold buffers (``scripts/hold_buffers.py``): the partition keeps 946, as in
R4. The top has 2,907 against 2,325 on T11: 1,650 on scan shift paths
(1,132 on T11), 883 on input ports (929), 30 on SRAM paths (38), 344 from
register to register (226) and none on the partitions' outputs (0).

The partition's recorded figures equal those of R4. Against T11 the top
changed by +2.6 ps of setup, -0.3 ps of hold, +53.1 um2 of cell area (the
hold buffers of the wider margin) and -1,233 um of wire.

Hand-off set
------------

``make handoff`` first stopped at once in this checkout: the wrapper
comparison needs the top's latency file of each corner, which the view stage
writes, but no rule named it, so a clean build could not make it (in the
working build the files were already there). Commit b674dbe names them as
outputs of the view stages and changes nothing else. The checkout was
brought to that commit and ``make -j4 handoff`` and ``make -j4
handoff-bad`` were run on the same build, without a layout or sign-off step
running again (4 min 11 s and about 1 minute). The manifest marks the tree
dirty in one file, the ``signoff.csv`` that this run recorded.

.. code-block:: text

   sdc_readback: mxu_partition: 9 modes and corners read back within the limit, listed in build/handoff-work/sdc_readback/mxu_partition.tsv
   sdc_readback: mxu_top: 9 modes and corners read back within the limit, listed in build/handoff-work/sdc_readback/mxu_top.tsv
   view_compare: PASS, 144 group figures of mxu_partition, 0 beyond 5 ps and each listed within its bound
   view_compare: PASS, 198 group figures of mxu_top, 0 beyond 5 ps and each listed within its bound
   handoff_manifest: 48 files at commit b674dbed2680 (dirty, 1 tracked files changed), written to build/handoff/MANIFEST.tsv
   handoff: 48 files of both levels in build/handoff, listed in build/handoff/MANIFEST.tsv

- Constraints: all 18 files (two levels, three modes, three corners) read
  back in a timing session of the routed level on sign-off's parasitics
  give sign-off's worst setup and hold at the same endpoints, and every
  endpoint within 0.002 ps of sign-off's; the reference register's arrival
  gap is 0 at every corner for ``clk`` and ``pclk``.
- Views: each level's Liberty, placed as one cell in a wrapper and timed in
  ``func``, ``mbist`` and ``shift`` at SS, TT and FF with 1.0 on the cell,
  agrees with the routed level on sign-off's parasitics within 0.4 ps in
  every port group of the partition (largest: ``drain_data`` and
  ``scan_out`` late at SS) and within 0.7 ps in every group of the top
  (largest: ``drain_*`` early at SS). The wires the views were written on
  differ from sign-off's by 0.0 ps in every group. The findings list is
  empty.
- Netlists: both levels' netlists, with and without supply pins, are proven
  equal to the netlists that sign-off judged (7,654 points in the
  partition, 17,607 at the top), and every supply pin is on its rail
  (228,894 pins in the partition, 748,790 at the top).

.. code-block:: text

   handoff-sdc-bad: PASS, the bad file was refused
   handoff-sdc-readback-bad: PASS, both files with a moved budget were refused
   handoff-netlist-bad: PASS, all 8 bad copies refused
   handoff-views-bad: PASS, the view with --pins 'op_*' --type setup_rising --shift 20 was refused
   handoff-views-bad: PASS, the view with --pins 'drain_data*' --type rising_edge --shift -20 was refused

Clock arrival
-------------

.. list-table:: Mean clock arrival at the spine's registers from an ideal edge at the pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Timing view
     - Flat clock report
   * - ``clk``
     - SS, TT, FF
     - 272.5, 201.8, 161.5
     - 272.6, 201.8, 161.5
   * - ``pclk``
     - SS, TT, FF
     - 67.3, 48.4, 38.3
     - 67.3, 48.4, 38.3

The views and the flat report now read the same parasitics and agree within
0.1 ps. The partitions' registers sit 5.2 to 9.2 ps after the spine's at SS
and 6.1 to 9.6 ps at FF; the skew over every ``clk`` sink is 71.5 ps at SS
and 47.3 ps at FF, and the worst clock-pin transition at TT is 46.3 ps.


Afterwards, on the same build
-----------------------------

- ``make budget-report``, ``make checks-bad`` and ``make floorplan-check``
  ran at commit b674dbe with ``CHECKS_STAGE=final`` and sign-off's
  parasitics of both levels (``CHECKS_PARTITION_SPEF``, ``CHECKS_TOP_SPEF``),
  as ``make signoff`` passes them. A first call of the first two without
  those settings read the flat parasitics against another stage's netlists
  and stopped (the budget report) or failed the clock bad case for that
  reason; it judged nothing.
- The budget report puts no partition pin group over its budget at either
  corner. ``drain_data`` needs 12.6 to 23.4 ps of hold at FF against the
  40 ps promised, and 26.5 to 44.2 ps at SS against 80 (doc/partition.rst
  gives every group).
- ``checks-bad: PASS, every check refused its bad case`` (12 cases, 12 min
  40 s of user time).
- The floorplan check passed on both placed levels, outline 272.9 x 186.3 um
  (1.46 wide over tall), channels 9.64 um.
- ``.ci/run`` with an empty HOME passed at b674dbe, 8 steps in 11 min 15 s.
