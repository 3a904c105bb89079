Testbench of release 1.6
========================

Release 1.6 changes no layout. Its bench meets every crossing at every
phase of ``clk``, steps each reset through every cycle of each transfer
between the clocks, tests ECO 1's hazards, and answers the mutants that
survive sign-off's draws with seeds 1 to 4. The bench and its checks are
described in Verification; the cases behind them are V1 to V10 of the
design review. The runs below were made on the committed bench and RTL of
release 1.6 in a working build that holds release 1.5's layouts, each
check in its own folder with four threads; the release run repeats them
(run record Release run of release 1.6).

Cause and fix
-------------

At 1 GHz ``pclk`` was exactly ten ``clk`` periods, so each crossing met one
phase in a run. The runs with crossing tests now take 10.424 ns at 900 MHz
and 10.382 ns at 1 GHz, which step the phase by about 0.38 of a period a
cycle, and the runs that keep 10 ns still give sign-off its clock period
and the BIST figure of the guide.

The reset tests placed resets at a few phases of the BIST crossing only.
The reset sweep now puts a 40 ns fall of each reset into every ``clk`` and
``pclk`` cycle of each transfer, from a random state. It found that a core
reset after a session has reopened the ports, but before DONE, aborts the
session, against the interface guide. The RTL is not changed in this
release, so the case is listed in ``tb/pending`` and the sign-off runs
count it (``+bist_late_abort=listed``); ``make bench-misses`` fails on it.

Most survivors of the mutant draws only open a clock gate or enable a macro
in cycles whose result nothing uses. The plan now states the rule that they
break, RTL assertions check it, and ``scripts/mutant_replay.py`` shows each
of them failing an assertion. Others are caught by the new tests ``gates``
and ``spine``, three are proved by SBY jobs, and five stay argued.

Runs
----

.. list-table:: Bench, coverage, mutants and gate-level runs (B1, M1, G1)
   :header-rows: 1

   * - Level
     - Bench (simulated, s)
     - Lines, branches (%)
     - Mutants caught, all and control
     - Gate-level runs
   * - ``mxu_partition``
     - 12 of 12 pass, 10.0
     - 100.0, 100.0
     - 29 of 30, 16 of 20
     - 24 of 24, 255 s
   * - ``mxu_top``
     - 12 of 12 pass, 9.4
     - 99.6, 99.0
     - 29 of 30, 19 of 20
     - 24 of 24, 177 s
   * - ``mxu_top_eco1``
     - 12 of 12 pass, 11.6
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24, 334 s
   * - ``mxu_partition_1ghz``
     - 12 of 12 pass, 8.8
     - 100.0, 100.0
     - 29 of 30, 16 of 20
     - 24 of 24, 265 s
   * - ``mxu_top_1ghz``
     - 12 of 12 pass, 12.1
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24, 327 s
   * - ``mxu_top_1ghz_eco2``
     - 12 of 12 pass, 14.6
     - 99.6, 99.3
     - 29 of 30, 19 of 20
     - 24 of 24, 371 s

Coverage and the default draws are as in release 1.5 at every level: the
same survivors (partition 25, 93, 99, 100 and 103; top 6 and 93, 94 after
ECO 2), each now answered in Verification, section Mutants. The bench's
simulated time is the sum over the twelve runs that sign-off reports
(``rtl_simulation_s``), under a load of three runs at once; the limit is
40 s.

.. list-table:: Crossings and resets in the runs of B1
   :header-rows: 1

   * - Level
     - Phases met by ``phases``
     - Session length over phases (cycles)
     - Reset sweep cases (bist, control, status)
     - Listed late aborts
   * - ``mxu_partition``, ``mxu_top``
     - every crossing 20 of 20
     - 2,645 to 2,646
     - 228, 24, 222, all pass
     - 27
   * - ``mxu_top_eco1``
     - every crossing 20 of 20
     - 2,645 to 2,646
     - 228, 24, 222, all pass
     - 30
   * - ``mxu_partition_1ghz``
     - every crossing 20 of 20
     - 2,647 to 2,648
     - 249, 24, 240, all pass
     - 33
   * - ``mxu_top_1ghz``
     - every crossing 20 of 20
     - 2,647 to 2,648
     - 252, 24, 240, all pass
     - 33
   * - ``mxu_top_1ghz_eco2``
     - every crossing 20 of 20, LOAD_ENABLE too
     - 2,654 to 2,655 (``pclk`` at 10.37 ns)
     - 252, 48, 240, all pass
     - 33

Lines from the runs at ``mxu_top_1ghz_eco2``::

  phases: revision 2, pclk period 10.370 ns is 10.3700 clk periods
  phases: LOAD_ENABLE last transfer at clk edge 3 to 3 after a write of 0, first at 4 to 4 after a write of 1
  phases: 20 BIST sessions of 2654 to 2655 cycles
  reset_sweep (bist): 252 cases, 252 passed; sessions aborted 45, reported 39
  reset_sweep (bist): listed miss, 33 sessions aborted although the ports reopened before rst_n fell
  phases: load_enable 20 of 20 bins (0.00-0.95)

The ``bist`` run keeps 10 ns and gives ``bench_bist_cycles`` 2,646 at
900 MHz and 2,650 at 1 GHz, as in release 1.5. Runs at 10 ns meet one bin
at 1 GHz (for example ``bist_fault`` at 0.80) and 8 or 9 at 900 MHz, which
is why the crossing tests take the longer period.

``make bench-misses`` on the same sources::

  BENCH FAIL: BIST handshake, rst_n, 12 clk cycles: session aborted although the ports reopened at clk edge 12 after START, 0 cycles before rst_n fell (cycle 4908)
  BENCH FAIL: BIST handshake, rst_n, 10 clk cycles: session aborted although the ports reopened at clk edge 10 after START, 0 cycles before rst_n fell (cycle 3982)
  bench-misses: FAIL, the late BIST abort of tb/pending is still seen at 2 levels

With ``pclk`` at 10 ns and ``+bist_late_abort=listed`` the sweep counts 24
such cases at ``mxu_top``.

Mutant draws with seeds 2 to 4 (M2)
-----------------------------------

``make mutant-seeds`` in release 1.6's release run (run record Release run
of release 1.6), ``scripts/mutant_table.py``'s table::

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

Every draw meets sign-off's bars. Of the 51 survivors in these twelve
draws, 32 are caught by an assertion (``scripts/mutant_replay.py``), 9 are
proved by ``make mutant-proofs`` (which passed its three jobs in the same
run), and 10 are listed with their argument (partition seed 4 number 95,
and the spine's 91, 13 and 93 or 94 at each top level). The per-survivor
answers are in Verification, section Mutants.

Before the new tests, the same draws on release 1.5's bench left 61
survivors over the four levels: 17 at ``mxu_partition``, 16 at
``mxu_top`` and 14 each at ``mxu_top_eco1`` and ``mxu_top_1ghz_eco2``.
During development, sign-off's mutant check was run again with ``gates`` at ``mxu_partition`` (seeds 3 and 4: 30 of 30 in the
all-modules draw) and with ``spine`` at the three top levels (seeds 2 and
3), and each counted the survivors named in Verification as caught.

Not run
-------

The equivalence jobs on partition 100 and seed 4 number 95 gave no answer
in 600 and 1,500 s, so neither is proved. The reset sweep does not cover
the acknowledge of a session that ran, and ``spine`` holds its resets for
about 100 ns. The CI run of the bench's commit (``.ci/run`` with an empty
home) passed its 12 steps in 1,105 s, beside a release run that its
machine's shutdown ended.
