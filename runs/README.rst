Run records
===========

Each row is one run of the flow on the full-size design at the slow corner
(SS, 0.63 V, 100 C), with OCV, uncertainty, scan flops and clock gates in.
Slack is the worst setup slack of the flow's own timing after the stage,
with placement-estimated parasitics up to routing, and sign-off's figure
where the stage reached is a sign-off run. Hold is at the fast
corner where the stage reports it. The records listed under the table
explain each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - S1
     - partition
     - synthesis
     - -328 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,977
     - n/a
   * - S2
     - partition
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,523
     - 3,109 cells
   * - S3
     - top
     - synthesis
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,526
     - 22,049 cells and macros
   * - P1
     - partition
     - placement
     - -329
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - P2
     - partition
     - placement
     - +43.1
     - 0
     - not run
     - not run
     - not run
     - 21,862
     - 3,438 (55%)
   * - T1
     - top
     - placement
     - +153.4
     - 0
     - not run
     - not run
     - not run
     - 17,604
     - 36,255 (73%)
   * - R1
     - partition
     - sign-off
     - +31.5
     - 0
     - +7.2
     - 0
     - 0
     - 22,971
     - 2,945 (56.2%)
   * - R2
     - partition
     - SIGNOFF PASS
     - +29.3
     - 0
     - +7.5
     - 0
     - 0
     - 22,944
     - 2,952 (56.3%)
   * - T2
     - top
     - global route
     - -42.7
     - not kept
     - -147.2
     - 84 edges
     - not routed
     - 31,765
     - not kept
   * - T3
     - top
     - sign-off
     - +225.6
     - 0
     - +6.1
     - 12 edges
     - 576 (deck)
     - 19,092
     - not kept
   * - T4
     - top
     - routed
     - +146.8
     - 0
     - +8.2
     - 3 edges
     - 0
     - 19,825
     - not kept
   * - T5
     - top
     - routed
     - +208.4
     - 0
     - +8.4
     - 7 edges
     - not run
     - 20,628
     - not kept
   * - T6
     - top
     - sign-off
     - +173.1
     - 0
     - +9.7 (flow), -1.9 (sign-off)
     - 2 edges
     - 0
     - 19,226
     - not kept
   * - T7
     - top
     - sign-off, IR open
     - +188.8
     - 0
     - +14.9
     - 7 edges
     - 0
     - 20,643
     - not kept
   * - T8
     - top
     - sign-off
     - +173.6
     - 0
     - +15.6
     - 4 edges
     - 0
     - 19,409
     - 2,772
   * - T9
     - top
     - routed, drop analysis
     - +202.5 (flow)
     - 0
     - +9.6 (flow)
     - 0 edges
     - 0 (router)
     - 18,935
     - not kept
   * - R3
     - partition
     - SIGNOFF PASS (release run)
     - +29.3
     - 0
     - +7.5
     - 0
     - 0
     - 22,944
     - 2,952 (56.3%)
   * - T10
     - top
     - SIGNOFF PASS (release run)
     - +209.8
     - 0
     - +9.6
     - 0 edges
     - 0
     - 18,935
     - 2,736
   * - R4
     - partition
     - SIGNOFF PASS (recorded)
     - +36.0
     - 0
     - +7.2
     - 0
     - 0
     - 22,951
     - 2,951 (56.3%)
   * - T11
     - top
     - SIGNOFF PASS (recorded)
     - +226.3
     - 0
     - +9.5
     - 0 edges
     - 0
     - 18,549
     - 2,690
   * - T12
     - top
     - SIGNOFF PASS, crosstalk bound failed
     - +228.4
     - 0
     - +3.5
     - 0 edges
     - 0
     - 18,261
     - 2,683
   * - R5
     - partition
     - SIGNOFF PASS (release 1.1, recorded)
     - +36.0
     - 0
     - +7.2
     - 0
     - 0
     - 22,951
     - 2,951 (56.3%)
   * - T13
     - top
     - SIGNOFF PASS (release 1.1, recorded)
     - +228.9
     - 0
     - +9.3
     - 0 edges
     - 0
     - 19,002
     - 2,744

   * - R6a
     - partition
     - layout (routed)
     - +19.5
     - 0
     - +6.8
     - not judged
     - not judged
     - 22,364
     - 3,505 (router)
   * - R6b
     - partition
     - layout (routed)
     - +29.3
     - 0
     - +10.8
     - not judged
     - not judged
     - 22,282
     - 3,481 (router)
   * - R6c
     - partition
     - layout (routed)
     - +29.7
     - 0
     - +6.1
     - not judged
     - not judged
     - 22,087
     - 3,466 (router)
   * - R6d
     - partition
     - layout; sign-off slack only: +41.0 setup, +4.3 hold
     - +32.2
     - 0
     - +6.0
     - not judged
     - not judged
     - 22,104
     - 3,470 (router)
   * - R6e
     - partition
     - layout (routed)
     - +21.5
     - 0
     - +6.1
     - not judged
     - not judged
     - 21,986
     - 3,453 (router)
   * - R6f
     - partition
     - layout; sign-off slack only: +43.2 setup, +4.0 hold; crosstalk bound failed
     - +34.1
     - 0
     - +5.7
     - not judged
     - not judged
     - 22,000
     - 3,469 (router)
   * - R6g
     - partition
     - layout (routed)
     - +30.2
     - 0
     - +5.4
     - not judged
     - not judged
     - 22,118
     - 3,479 (router)
   * - T14a
     - top
     - layout (routed)
     - +158.7
     - 0
     - +10.1
     - not judged
     - not judged
     - 16,727
     - 36,151 (router)
   * - T14b
     - top
     - stopped at the clock tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T14c
     - top
     - layout; sign-off slack only: hold -9.1 at FF
     - +174.1
     - 0
     - -8.4
     - not judged
     - not judged
     - 16,529
     - 36,124 (router)
   * - T14d
     - top
     - layout; sign-off slack only: +135.3 setup, +3.0 hold
     - +128.2
     - 0
     - +3.5
     - not judged
     - not judged
     - 16,692
     - 36,137 (router)
   * - T14e
     - top
     - layout (routed)
     - +203.2
     - 0
     - +3.1
     - not judged
     - not judged
     - 16,661
     - 36,139 (router)
   * - T14f
     - top
     - layout; sign-off slack only: +235.5 setup, +2.0 hold; crosstalk bound failed
     - +228.3
     - 0
     - +2.9
     - not judged
     - not judged
     - 16,565
     - 36,139 (router)
   * - T14g
     - top
     - layout; crosstalk bound failed
     - +185.3
     - 0
     - +5.6
     - not judged
     - not judged
     - 16,534
     - 36,121 (router)
   * - T14h
     - top
     - layout; crosstalk bound failed
     - +197.8
     - 0
     - +6.0
     - not judged
     - not judged
     - 16,585
     - 36,132 (router)
   * - T14i
     - top
     - layout; crosstalk bound failed
     - +182.7
     - 0
     - +6.2
     - not judged
     - not judged
     - 16,689
     - 36,138 (router)
   * - T14j
     - top
     - layout; crosstalk bound +0.3
     - +190.9
     - 0
     - +5.3
     - not judged
     - not judged
     - 16,785
     - 36,150 (router)
   * - T14k
     - top
     - layout; crosstalk bound +0.8
     - +182.6
     - 0
     - +6.5
     - not judged
     - not judged
     - 16,865
     - 36,154 (router)

   * - R6
     - partition
     - SIGNOFF PASS (release 1.2, recorded)
     - +40.9
     - 0
     - +7.0
     - 0
     - 0
     - 22,118
     - 2,890
   * - T14
     - top
     - SIGNOFF PASS (release 1.2, recorded)
     - +190.7
     - 0
     - +3.8
     - 1 edge, 1 track
     - 0
     - 16,865
     - 2,556
   * - E1a
     - top, ECO 1
     - patch, legalized beside the twins
     - not judged
     - not judged
     - not judged
     - 26,765 tracks
     - 62,451 (router)
     - not judged
     - not judged
   * - E1b
     - top, ECO 1
     - sign-off run, unpatched bench; FAIL clock slew, port buffers, frozen
     - not kept
     - not kept
     - not kept
     - not judged
     - 0
     - 18,912 (router)
     - not judged
   * - E1c
     - top, ECO 1
     - partial sign-off; crosstalk bound setup -16.8 (router's extraction)
     - +71.4
     - 0
     - +2.7
     - not judged
     - not judged
     - 18,749 (router)
     - not judged
   * - E1d
     - top, ECO 1
     - sign-off run, all but record pass
     - +154.9
     - 0
     - +2.4
     - 11 edges, 16 tracks
     - 0
     - 19,194
     - 3,077
   * - E1e
     - top, ECO 1
     - partial sign-off (slack); crosstalk bound +21.8 setup, +0.6 hold
     - +192.8
     - 0
     - +2.6
     - not judged
     - 0 (router)
     - 19,023 (router)
     - not judged
   * - E1
     - top, ECO 1
     - SIGNOFF PASS (release 1.3, recorded)
     - +192.8
     - 0
     - +2.6
     - 11 edges, 16 tracks
     - 0
     - 19,023
     - 3,061
   * - GP1a
     - partition, 1 GHz
     - R6 timed at 1.0 ns (sign-off extraction)
     - -73.1
     - n/a
     - n/a
     - not judged
     - not judged
     - 22,118
     - 2,890
   * - GP1b
     - partition, 1 GHz
     - global route; SLVT in repair, leak price 0.2, 0.04, 0.01
     - +24.7, +16.0, +17.8
     - 0
     - -9.0, -9.4, -8.6
     - not judged
     - not judged
     - 23,379 (placement)
     - not judged
   * - GP1c
     - partition, 1 GHz
     - partial sign-off; power recovery after placement
     - +32.0
     - 0
     - +6.2
     - 0
     - 0
     - 23,395
     - 3,011
   * - GP1
     - partition, 1 GHz
     - SIGNOFF PASS (release 1.4, recorded)
     - +32.0
     - 0
     - +6.2
     - 0
     - 0
     - 23,395
     - 3,011
   * - GT1a
     - top, 1 GHz
     - partial sign-off (28 passed; exceptions read a file changed during the run)
     - +136.7
     - 0
     - +6.2
     - 0
     - 0
     - 18,804
     - 3,099
   * - GT1b
     - top, 1 GHz
     - final stage; load port data gate one level up
     - +118.1 (flow)
     - 0
     - +7.1 (flow)
     - not judged
     - not judged
     - 18,720 (router)
     - not judged
   * - GT1c
     - top, 1 GHz
     - final stage; delay cells in every repair
     - +98.7 (flow)
     - 0
     - +7.0 (flow)
     - not judged
     - not judged
     - 18,507 (router)
     - not judged
   * - GT1d
     - top, 1 GHz
     - final stage; delay cells in hold repair alone
     - +93.7 (flow)
     - 0
     - +7.1 (flow)
     - not judged
     - not judged
     - 18,340 (router)
     - not judged
   * - GT1
     - top, 1 GHz
     - SIGNOFF PASS (release 1.4, recorded)
     - +130.7
     - 0
     - +6.8
     - 0
     - 0
     - 18,388
     - 3,066
   * - GP2
     - partition, 1 GHz, spares
     - SIGNOFF PASS (release run)
     - +30.1
     - 0
     - +6.4
     - 0
     - 0
     - 23,818
     - 3,058
   * - GT2f
     - top, 1 GHz, spares, output promises in every flow stage
     - sign-off FAIL: electrical (1 slew); crosstalk bound -11.3 ps hold
     - +142.9
     - 0
     - +7.2
     - 0
     - 0
     - n/a
     - 3,120
   * - GT2g
     - top, 1 GHz, spares, output promises in the routed ECO stage
     - sign-off slack and electrical (working build)
     - +85.6
     - 0
     - +6.1
     - 0
     - 0
     - 19,064
     - 3,106
   * - GT2
     - top, 1 GHz, spares (GT2g's files)
     - SIGNOFF PASS (release run)
     - +85.6
     - 0
     - +6.1
     - 0
     - 0
     - 19,064
     - 3,106
   * - EC2
     - top, 1 GHz, ECO 2
     - SIGNOFF PASS (release run)
     - +85.6
     - 0
     - +6.1
     - 0
     - 0
     - 19,064
     - 3,106
   * - T15
     - top, BIST handshake repair
     - SIGNOFF PASS (recorded)
     - +212.7
     - 0
     - +6.3
     - 1 edge, 1 track
     - 0
     - 16,788
     - 2,564
   * - E2
     - top, ECO 1 on T15
     - SIGNOFF PASS (recorded)
     - +198.1
     - 0
     - +6.4
     - 22 edges, 25 tracks
     - 0
     - 18,868
     - 3,069
   * - GT3
     - top, 1 GHz, spares, BIST handshake repair
     - SIGNOFF PASS (recorded)
     - +111.1
     - 0
     - +6.6
     - 1 edge, 1 track
     - 0
     - 18,873
     - 3,102
   * - EC3
     - top, 1 GHz, ECO 2 on GT3
     - SIGNOFF PASS (recorded)
     - +111.1
     - 0
     - +5.2
     - 1 edge, 1 track
     - 0
     - 18,873
     - 3,102

The bench of release 1.6 was judged in runs of their own, which change no
layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Levels
     - Checks
     - Result
   * - B1
     - all six
     - design, bench
     - 12 of 12 runs pass at each level, 8.8 to 14.6 s simulated; every crossing meets 20 of 20 phase bins
   * - M1
     - all six
     - mutants, coverage (default draw)
     - 29 of 30 and 16 or 19 of 20 caught, coverage as in release 1.5
   * - G1
     - all six
     - gatesim
     - 24 of 24 at each level
   * - M2
     - ``mxu_partition``, ``mxu_top``, ``mxu_top_eco1``, ``mxu_top_1ghz_eco2``
     - mutants, seeds 2 to 4 (``make mutant-seeds``)
     - every draw meets the bars; 51 survivors: 32 caught by an assertion, 9 proved, 10 listed (release run)

Records:

- ``synthesis-first.rst``: runs S1 to S3, the first synthesis of each level,
  the threshold mix and the cell counts.
- ``partition-place.rst``: runs P1 and P2, the lane stage that missed the
  clock and its fix.
- ``top-place.rst``: run T1, the top floorplan with four partitions.
- ``partition-route.rst``: runs R1 and R2, the partition from its clock tree
  to GDS and its sign-off.
- ``top-route.rst``: runs T2 to T9, the top from its clock tree to GDS,
  the router's crosstalk repair, the supply grid and its IR drop, the bank
  channels and the ECO's hold margin.
- ``flat-clock.rst``: the clock tree across both levels, the crosstalk bound
  and the partition pin budgets in the flat design.
- ``handoff.rst``: the hand-off set and the top's Liberty against its own
  timing.
- ``signoff-checks.rst``: the project's own checks on the routed netlists.
- ``release.rst``: the release run of release 1.0, runs R3 and T10, from a
  clean checkout to both verdicts and the project's checks.
- ``views.rst``: runs R4 and T11, the timing views' derates and clock tree
  paths, the partition's ``drain_data`` hold budget and the hold buffers of
  both levels.
- ``release-1.3.rst``: runs R6, T14 and E1, the release run of release 1.3
  from a clean checkout, with the hand-off set built from the ECO'd top.
- ``release-1.6.rst``: runs R6, T14, E1, GP2, GT2 and EC2, the release run
  of release 1.6: sign-off of all six levels on the revised bench, DEF
  files and netlists against release 1.5, the mutant draws with seeds 2 to
  4, the proofs and the listed miss, and both hand-off sets.
- ``release-1.5.rst``: runs R6, T14, E1, GP2, GT2 and EC2, the release run
  of release 1.5 from a clean checkout, with both grades' hand-off sets
  (the grade's from EC2), budgets, spare reports and bad cases.
- ``release-1.4.rst``: runs R6, T14, E1, GP1 and GT1, the release run of
  release 1.4 from a clean checkout, with both grades' hand-off sets,
  budgets and bad cases.
- ``grade-1ghz.rst``: runs GP1a to GP1c, GT1a to GT1d, GP1 and GT1, the
  1 GHz speed grade's partition and top: the failing stages at 1.0 ns, SLVT
  in repair and the power recovery, the load port's input hold, and the
  grade's checks and hand-off set.
- ``eco2.rst``: runs GP2a, GP2b, GP2, GT2a to GT2g, GT2, EC2a, EC2, EC2b and
  EC2c, the grade's spare cells, where they go in and how far they reach,
  the crosstalk bound on the base, ECO 2 made on the spares in metal alone,
  and the partition budget met with the output promises in the routed ECO
  stage.
- ``eco1.rst``: runs E1a to E1e, ECO 1 on the routed top of release 1.2:
  the cones brought in, the placement, clock and scan of the new flops, the
  repair, and the figures before and after.
- ``release-1.2.rst``: runs R6 and T14, the release run of release 1.2 from
  a clean checkout, with its hand-off set, budgets and bad cases.
- ``hold-recovery.rst``: runs R6a to R6g and T14a to T14k, the hold
  buffers of release 1.1 traced to their causes and removed: the partition's
  input hold budgets, the scan order behind the tree, the repair's padding
  and estimates, the input delays' reference register, the macros' clocks,
  and the margins that the crosstalk bound asks for.
- ``release-1.1.rst``: runs R5, T12 and T13, the release run of release
  1.1 from a clean checkout and its first attempt, the views written on
  sign-off's extraction and compared in a wrapper against the routed
  levels, and the hand-off set with its checks and bad cases.
- ``history.rst``: each release's commit, changes, figures and run names.
- ``bist-repair.rst``: runs T15, E2, GT3 and EC3, the BIST handshake
  repair: the runs on the way, and its sign-off of every level from a clean
  checkout of 14b1d0b, with the new mutant draws.
- ``bench-1.6.rst``: runs B1, M1, G1 and M2, the testbench of release 1.6:
  clock phases, the reset sweep and its listed miss, and the mutant draws.

Runs R6a to R6g and T14a to T14k are layout runs on the working build: WNS
and hold are the flow's own figures after its last stage (both corners
loaded), area is the router's design area with the macros, and DRC and
overflow were not judged; where a run also had a partial sign-off or the
crosstalk bound, the stage column says so. Runs GP1a to GP1c and GT1a to
GT1d are the 1 GHz grade's runs on the working build, at 1.0 ns; where the
stage column names no sign-off run, WNS and hold are the flow's own at that
stage. Runs E1a to E1e are ECO runs on
the working build: WNS and hold are sign-off's where the stage column names
a sign-off run and are left out otherwise, and cells are the router's
count where marked. Apart from these,
from R1 and T3 on, WNS, hold and DRC are sign-off's own figures (setup at
SS, hold at FF, with extracted parasitics); the DRC column counts markers
beyond those that stock blocks also have. The sign-off command keeps its
recorded figures in ``signoff.csv``.

RTL freeze
----------

The RTL is frozen at the commit that declares it, after runs R2 and T8 gave
SIGNOFF PASS on both levels. The last RTL changes before the freeze were the
lane's restructured sum stage (run P1), and the arming of the assertions
behind a held reset, which gate-level simulation from a random start state
called for. Coverage joins the source checks in CI from here on. A later
change to the RTL that only the delivered tops take goes in as an ECO
patch. The BIST handshake repair after release 1.6 went into the RTL itself,
because every level must meet the rule that it mends, and every top was laid
out again (run record Sign-off of the BIST handshake repair).

.. list-table:: Outline at freeze (runs R2 and T8)
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``mxu_partition``
     - 76.356 x 86.940
     - 6,638
     - 74.196 x 84.780
     - 6,290
   * - ``mxu_top``
     - 272.916 x 186.300
     - 50,844
     - 270.756 x 184.140
     - 49,857

The partition starts at 51.7% utilization and ends at 56.3% after routing.
