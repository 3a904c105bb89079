Release run
===========

Release 1.0 was built once from a clean checkout of commit 7debe33, with
``build/`` a new link to an empty folder, by ``make signoff`` at the default
four threads. The run started at 05:25:22 UTC and ended at 06:38:49 UTC on
2026-12-24, 73 minutes 28 seconds in all (user time 225 minutes). It
synthesized both levels, built the partition and then the top to GDS (about
40 s of layout each), ran the sign-off command on the partition (15.6
minutes) and on the top (26.3 minutes), and then the project's checks on the
routed netlists with sign-off's parasitics (about 25 minutes, half of it the
crosstalk bound). Its layouts are runs R3 (partition) and T10 (top). R3 is
the layout of R2 built again from the same scripts, and T10 the last layout
of T9.

.. code-block:: text

   signoff: PASS, both levels and the project's checks
   real	73m27.595s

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
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mxu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. code-block:: text

   scan-check: PASS, every chain of both levels
   reset-check: PASS, no control unknown after reset in the RTL or the netlist
   slvt_share: mxu_partition (build/layout/mxu_partition/final.v): 22944 cells, SLVT 517, LVT 14279, RVT 8148, 91475 tap, fill and decap cells and 2 blocks left out
   slvt_share: mxu_partition SLVT 2.3%, ok
   slvt_share: mxu_top (build/layout/mxu_top/final.v): 18935 cells, SLVT 0, LVT 484, RVT 18451, 355543 tap, fill and decap cells and 10 blocks left out
   slvt_share: mxu_top SLVT 0.0%, ok
   slvt_share: PASS, every level at or under 35% SLVT
   flat_timing: result mode func corner slow setup 29.3 hold 26.8
   flat_timing: result mode func corner fast setup 400.1 hold 7.5
   flat_timing: result mode mbist corner slow setup 29.3 hold 26.8
   flat_timing: result mode mbist corner fast setup 400.1 hold 7.5
   flat_timing: result mode shift corner slow setup 4993.0 hold 34.2
   flat_timing: result mode shift corner fast setup 5234.4 hold 10.5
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
   xtalk-check: setup func slow coupling 2 slack 4.8
   xtalk-check: hold func slow coupling 0 slack 27.5
   xtalk-check: hold func fast coupling 0 slack 3.6
   xtalk-check: setup shift slow coupling 2 slack 4972.4
   xtalk-check: hold shift slow coupling 0 slack 31.7
   xtalk-check: hold shift fast coupling 0 slack 9.4
   xtalk-check: PASS, setup with coupling at 2 times and hold with coupling at 0 times in func shift
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final
   signoff: PASS, both levels and the project's checks

Figures against the records
---------------------------

Sign-off's record check compared each level's main figures with
``signoff.csv`` and passed at both levels (16 and 17 items). Every figure
equals the recorded one, because the layouts of R3 and T10 are the ones
that the records were taken from (R2, and the last layout of T9 signed off
with ``--record``). The one difference was the partition's BIST figure,
recorded as 2,647 cycles before the session length was defined from the
START write, and measured as 2,646; it lies within the record tolerance, and
the partition's bench figures were recorded again after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded
     - Release run
     - README
   * - Setup slack, partition and top
     - +29.3 ps, +209.8 ps
     - +29.3 ps, +209.8 ps
     - +29.3 ps, +209.8 ps
   * - Hold slack, partition and top
     - +7.5 ps, +9.6 ps
     - +7.5 ps, +9.6 ps
     - +7.5 ps, +9.6 ps
   * - Power, partition and top
     - 24.05 mW, 134.13 mW
     - 24.05 mW, 134.13 mW
     - 24.1 mW, 134.1 mW
   * - Cell area, partition and top
     - 2,951.6 um2, 2,735.9 um2
     - 2,951.6 um2, 2,735.9 um2
     - not given
   * - Wire length, partition and top
     - 106,695 um, 305,762 um
     - 106,695 um, 305,762 um
     - not given
   * - Die area, partition and top
     - 6,638.4 um2, 50,844.3 um2
     - 6,638.4 um2, 50,844.3 um2
     - 6,638 um2 (76.4 x 86.9 um), 50,844 um2
   * - Pass cycles
     - 1,024
     - 1,024
     - 1,024
   * - BIST session, partition and top benches
     - 2,647, 2,646
     - 2,646, 2,646
     - 2,646
   * - Synthesized cells, partition and top
     - 20,521, 10,514
     - 20,521, 10,514
     - not given
   * - Timed endpoints, exceptions, excepted endpoints (top)
     - 30,059, 12, 794
     - 30,059, 12, 794
     - not given
   * - IR drop, top (VDD, VSS) and partition
     - not recorded
     - 1.62%, 1.49%; 0.30%
     - 1.62%, 1.49%; 0.30%
   * - Placed cells, spine and partition
     - not recorded
     - 18,935, 22,944
     - 18,935, 22,944

After the run, the partition's bench figures were recorded again with
``signoff run --only bench --record``, and the pictures of the routed levels
were drawn. A first attempt at the pictures with ``make -B`` began to rebuild
the top's layout from its floorplan in the same build and was stopped during
the clock tree stage; it rewrote the floorplan to placement stages with the
same scripts and left the routed files and the sign-off runs untouched.

The hand-off set, the partition budgets and the bad cases of the project's
checks were run afterwards on the same build (``make handoff``,
``make budget-report``, ``make checks-bad``); ``handoff.rst`` and
``signoff-checks.rst`` give their results.
