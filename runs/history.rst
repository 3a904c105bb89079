Release history
===============

Each release of Ilorin-MXU is one commit, built and judged once from a clean
checkout with an empty build (the release run). The repository keeps no
tags, and the commits after a release hold its run records and documents.
Every figure in a section comes from the run that the section, table or row
names.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Runs
     - Release run record
   * - 1.6
     - aac969b
     - R6, T14, E1, GP2, GT2, EC2
     - Release run of release 1.6
   * - 1.5
     - 914498b
     - R6, T14, E1, GP2, GT2, EC2
     - Release run of release 1.5
   * - 1.4
     - b03d4db
     - R6, T14, E1, GP1, GT1
     - Release run of release 1.4
   * - 1.3
     - 7874fc7
     - R6, T14, E1
     - Release run of release 1.3
   * - 1.2
     - 1fbf95e
     - R6, T14
     - Release run of release 1.2
   * - 1.1
     - b674dbe
     - R5, T13
     - Release run of release 1.1
   * - 1.0
     - 7debe33
     - R3, T10
     - Release run

Release 1.6 (testbench)
-----------------------

Release 1.6 is release 1.5's design and layouts with a revised bench. Its
release run rebuilt all six levels with DEF files and synthesized netlists
equal byte for byte to a build of release 1.5, and every recorded figure
equal to release 1.5's (run record Release run of release 1.6). The RTL
gains assertions only, which synthesis leaves out. The bench now meets
every crossing at every phase of ``clk`` to 0.05 of a period at both
grades, steps each reset through every cycle of each transfer between the
clocks, tests ECO 1's hazards, and answers each survivor of sign-off's
mutant draws with seeds 1 to 4 (Verification; design review, section
Testbench of release 1.6; run record Testbench of release 1.6). The reset
sweep found one fault in the design, a late BIST abort, which stays listed
in ``tb/pending``. The README was cut to one page; the per-release
sections, tables and the spare picture moved here unchanged.

.. list-table:: Release 1.6's targets against measured results (release run)
   :header-rows: 1

   * - Target
     - Measured
   * - SIGNOFF PASS of all six levels in whole runs with ``--record``, on the new bench; DEF files equal to release 1.5's
     - SIGNOFF PASS of all six (28, 29, 30, 28, 30 and 30 checks); DEF files and synthesized netlists equal byte for byte to a build of release 1.5's commit; every recorded figure equal to release 1.5's
   * - Bench within sign-off's limits (12 runs, 40 s)
     - 12 of 12 runs pass at every level, 10.7 to 21.9 s simulated; 24 of 24 gate-level runs
   * - Crossings at every ``clk`` phase to 0.05 of a period at both grades
     - every crossing (APB write, BIST start and acknowledge, status, ``UOP_ENABLE``, and ``LOAD_ENABLE`` after ECO 2) meets 20 of 20 phase bins at every level, with ``pclk`` at 10.424 ns (900 MHz), 10.382 ns (1 GHz) and 10.370 ns (ECO 2); BIST sessions 2,645 to 2,655 cycles over the phases
   * - Every reset in each cycle of each crossing, from a random state, at its minimum length
     - reset sweep of 228 to 252 BIST, 24 or 48 control and 222 to 240 status cases a level, all passing; the late BIST abort that it found listed (27 to 33 cases a level)
   * - Mutant survivors of seeds 1 to 4 caught, proved or listed; coverage at least release 1.5's
     - 69 survivors in the 18 draws of seeds 1 to 4 (six default draws, twelve with seeds 2 to 4): 48 caught by an assertion, 9 proved by SBY jobs (three mutants at three levels), 12 listed with their argument (five mutants); the survivors of release 1.5's bench that ``gates`` and ``spine`` catch no longer survive; coverage equal to release 1.5's at every level
   * - README of about 8,000 characters, one picture, targets first
     - 7,844 characters, one picture, the targets table first

Release 1.5 (spares and ECO 2)
------------------------------

Release 1.5 is release 1.4, unchanged at 900 MHz, with spare cells in both
levels of the 1 GHz grade's base and ECO 2 (``CONTROL.LOAD_ENABLE`` and ID
revision 0x02) made on them in metal and via layers alone, as a sixth level
``mxu_top_1ghz_eco2``. In its release run all six levels give SIGNOFF PASS
in whole runs of the sign-off command: the partition, the release 1.2 top
and the ECO'd top at 900 MHz, and the grade's partition, its top and its top
after ECO 2 at 1 GHz. The project's own checks pass on the ECO'd top and on
the grade's top before and after ECO 2, and both grades' hand-off sets are
built and checked, the grade's from its ECO'd top. The run started from a
clean checkout of the parent commit 3880e9d and was moved to 914498b, which
changes only the grade top's routed ECO stage, before make built any level
of the grade (the run record Release run of release 1.5 gives the time).
Every figure in this section comes from that run unless a row names
another run.

The grade's partition places 16 groups of spare cells on a lattice ahead of
placement, and its top 26 groups over its spread logic, each group of two
inverters, a buffer, two NAND2, two NOR2, two AO21, an AO22 (the kit's mux),
an OA21, an XOR2 and a pair of ``clk`` scan flops, tied low; the two top
groups nearest the APB pins add a pair of ``pclk`` flops (Implementation plan,
section Spare cells and ECO 2). ECO 2 is specified in the interface guide
(section Load enable (ECO 2)), reviewed in the design review (S1 to
S12), and made by ``make route-eco2``: ``eco/eco2/change.toml`` gives the
change at gate level and ``scripts/eco_spares.py`` finds its signals in the
routed base, takes the nearest spares and proves the patched netlist equal
to the synthesized netlist of the doubly patched RTL on random vectors
before the stage wires them. The picture shows the grade's top after ECO 2
with every spare group framed in green and the 18 spares that the change
took marked in red (``make picture-eco2``).

.. image:: mxu_top_1ghz_eco2_spares.png
   :alt: The grade's top after ECO 2: spare groups of the spine and of the
         four partitions framed, the spares that ECO 2 took marked.

.. list-table:: ECO 2's targets against measured results (release run)
   :header-rows: 1

   * - Target
     - Measured
   * - SIGNOFF PASS of ``mxu_partition_1ghz``, ``mxu_top_1ghz`` and ``mxu_top_1ghz_eco2``, recorded, frozen included on both tops
     - SIGNOFF PASS of all three in the release run: ``mxu_partition_1ghz`` 28 checks, ``mxu_top_1ghz`` 30 and ``mxu_top_1ghz_eco2`` 30 (``frozen`` on both tops), figures recorded in ``signoff.csv``
   * - ECO 2 in metal alone: ``frozen`` against the grade's routed top on ``base_layers``, ``clock_tree``, pins, pin order and outline
     - 0 cells added, removed, resized or moved; 37 nets rerouted; clock tree, base layers, 777 pins, pin order and outline unchanged
   * - Spares: kinds, no SLVT, tied inputs, every flop on a chain; about 1% of the cells; every logic cell within the plan's 35 um (and 40 um) of a group
     - partition 240 in 16 groups, 1.01% of its cells, farthest cell 19.8 um; top 394 in 26 groups, 2.07%, farthest 26.2 um; grade overall 1.18%; no SLVT spare, every unused spare tied (``make spare-report-1ghz``)
   * - ECO 2's function and bench
     - CONTROL bit 1 LOAD_ENABLE (reset 1), ID 0x4D580002; the ECO's bench (locked bench, ECO 1's patch, ECO 2's) passes every run, also on the synthesized and final netlists; mutants 29 of 30 caught (one proved equivalent) and 19 of 20 in control logic; coverage 99.6% of lines and 99.3% of branches
   * - Project checks on the ECO'd grade top
     - scan through all 48 chains of the top (longest 319) and the partitions' (longest 231), the used spare flops on theirs; no control unknown after reset; SLVT 28.8% in the partition and 0.2% at the top; flat timing in func, mbist and shift at SS and FF, setup +30.1 ps and hold +6.1 ps; BIST on the routed flat netlist at 1 GHz in 2,650 cycles, each fault in its own bit, a core reset aborting; no SRAM enable in 800 shift cycles of each episode; every class of sinks clocked, worst clock-pin transition 46.4 ps at TT; crosstalk bound +11.7 ps setup at SS and +0.9 ps hold at FF (``make checks-eco2``)
   * - Partition budgets in the flat design, ECO'd grade top
     - no group over its budget at any corner (``make budget-report-eco2``); least hold margins at FF: ``scan_in`` +8.5 ps, ``bist_fail`` +10.5 ps (``u_partition_se``'s ``bist_fail[1]``, which had needed 1.6 ps beyond the promise before the routed ECO stage took the promises), ``drain_data`` +13.9 ps, ``op_*`` +15.4 ps
   * - Hand-off of the grade from the ECO'd top, 900 MHz set unchanged
     - ``make handoff``: 48 files of the grade from ``mxu_top_1ghz_eco2`` and its partition, every view group within its bound (largest port difference 2.0 ps, partition, and 0.8 ps, top), every constraints file read back within 0.009 ps, netlists proved; the 900 MHz set as in release 1.4; ``make handoff-bad`` refused every bad case
   * - 900 MHz levels unchanged
     - DEF files of R6, T14 and E1 equal release 1.4's byte for byte; every recorded figure equal

.. list-table:: Before and after: GT1 (release 1.4), the base with spares (GT2) and the ECO'd top (EC2), sign-off unless marked
   :header-rows: 1

   * - Figure
     - Top GT1
     - Top GT2
     - Top EC2
     - Partition GP1
     - Partition GP2
   * - Setup at SS, hold at FF
     - +130.7, +6.8 ps
     - +85.6, +6.1 ps
     - +85.6, +6.1 ps
     - +32.0, +6.2 ps
     - +30.1, +6.4 ps
   * - Placed cells (without taps and fillers), without spares
     - 18,388
     - 19,064; 18,670
     - 19,064
     - 23,395
     - 23,818; 23,578
   * - Cell area
     - 3,065.6 um2
     - 3,105.7 um2
     - 3,105.7 um2
     - 3,011.0 um2
     - 3,058.2 um2
   * - Spares' share of cells, cell area and cell leakage
     - none
     - 2.07%, 1.57%, 0.69%
     - as GT2, 18 used
     - none
     - 1.01%, 0.95%, 0.02%
   * - Leakage at sign-off's power corner
     - 0.779 mW
     - 0.779 mW
     - 0.779 mW
     - 0.335 mW
     - 0.336 mW
   * - Power on the workload (top with its four partitions)
     - 145.98 mW
     - 146.79 mW
     - 146.79 mW
     - 26.35 mW
     - 26.53 mW
   * - IR drop, VDD and VSS
     - 1.72%, 1.64%
     - 1.72%, 1.65%
     - 1.72%, 1.65%
     - 0.30%, 0.32%
     - 0.30%, 0.32%
   * - Crosstalk bound, setup at SS and hold at FF (flat)
     - +14.2, +1.1 ps
     - +11.7, +0.9 ps
     - +11.7, +0.9 ps
     - n/a
     - n/a
   * - ``clk`` insertion and skew at SS (sign-off)
     - 290.6, 56.4 ps
     - 286.6, 50.0 ps
     - 286.6, 50.0 ps
     - 155.3, 18.9 ps
     - 150.9, 12.9 ps
   * - Hold buffers (on the top's inputs; ``scripts/hold_buffers.py``)
     - 272 (255)
     - 329 (297)
     - as GT2
     - 14
     - 104

Spares per level (``make spare-report-1ghz``, ``make spare-report-eco2``):

.. list-table::
   :header-rows: 1

   * - Kind (cell)
     - Partition
     - Top
     - Used by ECO 2
   * - inv (INVx1)
     - 32
     - 52
     - 5
   * - buf (BUFx2)
     - 16
     - 26
     - 1
   * - nand2 (NAND2x1)
     - 32
     - 52
     - 0
   * - nor2 (NOR2x1)
     - 32
     - 52
     - 4
   * - ao21 (AO21x1)
     - 32
     - 52
     - 3
   * - ao22 (AO22x1)
     - 16
     - 26
     - 0
   * - oa21 (OA21x2)
     - 16
     - 26
     - 2
   * - xor2 (XOR2xp5)
     - 16
     - 26
     - 0
   * - ``clk`` flop (SDFHx1)
     - 32
     - 52
     - 2
   * - ``pclk`` flop (SDFHx1)
     - 0
     - 4
     - 1
   * - tie (TIELOx1)
     - 16
     - 26
     - 0
   * - Total, groups
     - 240, 16
     - 394, 26
     - 18, in 7 groups
   * - Area and leakage of the spares
     - 29.2 um2, 28.7 nW
     - 48.8 um2, 47.7 nW
     - 

ECO 2 takes 18 spares in seven groups of the top, the farthest 29.0 um from
the pins that it joins, touches 36 nets (37 rerouted in sign-off's frozen
count) and adds, removes, resizes and moves no cell; the spares and their
nets are in the run record Release run of release 1.5. The change's
synchronizer is the ``clk`` spare pair of group 18, fed by the ``pclk``
spare flop of group 00 that holds ``LOAD_ENABLE``.

Changes since release 1.4:

- Spare cells in both levels of the grade, placed by a scripted stage
  (``flow/lib/spare_cells.tcl``) and reported by ``scripts/spare_report.py``
  (``make spare-report-1ghz``, ``make spare-report-eco2``, and ``make
  spare-report-bad`` for the bad cases). Gates, ties and tie nets are
  dont_touch; the flops are on their clock's chains, each pair in order.
- ECO 2: the interface guide's section Load enable (ECO 2), review findings
  S1 to S12, ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` on top of ECO
  1's, the gate-level change ``eco/eco2/change.toml``, ``scripts/eco_spares.py``
  and ``flow/lib/stage_spare_eco.tcl``, ``signoff/mxu_top_1ghz_eco2.toml``
  with the locked limits and its frozen table, and the make targets of
  ``flow/speed_grade_1ghz_eco2.mk``. ``make signoff`` and ``make handoff``
  take the new level, the grade's hand-off set comes from it, and CI adds
  ECO 2's lock, design, bench and mutant checks and early sign-off.
- The grade top's flow: 14 ps of hold uncertainty on the registers that the
  load port's early-clocked data registers and the spare flops feed, 60 ps
  more setup uncertainty on the broadcast's first stage (section Crosstalk
  bound on the grade's base of the plan), and, in its routed ECO stage, the
  partitions' output hold promises in place of the views' own arcs
  (section Partition output promises in the grade top's flow).

1 GHz speed grade (release 1.4)
-------------------------------

The grade is release 1.3's function built from RTL through the ordinary
flow for a 1.0 ns ``clk``: the partition from rtl/, the top from ECO 1's
patched copy. Its outline, pins and pin order are release 1.3's top's, which
sign-off's frozen check holds, and its partition keeps the 900 MHz outline.
No RTL changed. The plan, its review (findings G1 to G10) and the runs are in
the implementation plan, the design review and the run record 1 GHz speed
grade. The figures of this section are release 1.4's (GP1 and GT1, from
the run record Release run of release 1.4); release
1.5's base with spares and its ECO'd top are in the section above.

.. list-table:: 1 GHz targets against measured results (release 1.4's release run)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Setup at SS, 1.0 ns, 35 ps uncertainty, 5% OCV
     - slack at least 0
     - partition +32.0 ps, top +130.7 ps, flat +32.0 ps (func and mbist)
   * - Hold at FF, 8 ps uncertainty
     - slack at least 0
     - partition +6.2 ps, top +6.8 ps, flat +6.5 ps
   * - Same slot: outline, pins and pin order of release 1.3's top
     - frozen against the ECO'd top's final DEF
     - 777 pins, pin order and outline unchanged (``frozen``)
   * - SLVT share
     - at most 35% at each level
     - partition 29.5%, top 0.3%
   * - Static IR drop
     - top 1.9%, partition 0.6% per rail
     - top VDD 1.72%, VSS 1.64%; partition VDD 0.30%, VSS 0.32%
   * - Cycle behaviour
     - unchanged
     - ``pass_cycles`` 1,024; load and drain 128, 136 and 128 cycles; first accumulator write by the 15th edge
   * - BIST session on the routed flat netlist at 1 GHz
     - within 20,000 cycles, a fault in each kind of macro failing its own bit
     - 2,650 ``clk`` cycles (2,646 at 900 MHz, the ``pclk`` part holding more cycles); element bank, scale bank and accumulator faults each in their own bit; a core reset aborts
   * - Scan, reset, SRAMs in shift, flat clock, crosstalk bound
     - every chain at most 350 flops, one domain; no unknown control; no SRAM enable in shift; clock-pin transition at TT at most 60 ps; bound at least 0
     - 48 chains, longest 315, partition chains on the spine-facing edge; all pass; worst TT transition 46.4 ps; bound setup +14.2 ps, hold +1.1 ps
   * - Partition pin budgets in the flat design
     - no group over budget
     - none over; least ``drain_data`` +7.7 ps and ``op_*`` +8.6 ps at FF
   * - Hand-off set of the grade
     - every check and bad case
     - 48 files; views within 0.4 and 0.7 ps, constraints within 1 ps, netlists proved

.. list-table:: 900 MHz beside 1 GHz (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - Partition R6
     - Partition GP1
     - Top E1
     - Top GT1
   * - Setup at SS
     - +40.9 ps
     - +32.0 ps
     - +192.8 ps
     - +130.7 ps
   * - Hold at FF
     - +7.0 ps
     - +6.2 ps
     - +2.6 ps
     - +6.8 ps
   * - Flat setup at SS, hold at FF (project's check)
     - n/a
     - n/a
     - +40.9, +2.6 ps
     - +32.0, +6.5 ps
   * - Placed cells (without taps and fillers)
     - 22,118
     - 23,395
     - 19,023
     - 18,388
   * - Cell area
     - 2,889.7 um2
     - 3,011.0 um2
     - 3,061.3 um2
     - 3,065.6 um2
   * - SLVT share
     - 2.7%
     - 29.5%
     - 0.0%
     - 0.3%
   * - Leakage, at sign-off's power corner
     - 0.278 mW
     - 0.335 mW
     - 0.778 mW
     - 0.779 mW
   * - Power on the workload (top with its four partitions)
     - 23.95 mW
     - 26.35 mW
     - 133.76 mW
     - 145.98 mW
   * - IR drop, VDD and VSS
     - 0.28%, 0.30%
     - 0.30%, 0.32%
     - 1.62%, 1.49%
     - 1.72%, 1.64%
   * - Hold buffers (on the top's inputs)
     - 225
     - 14
     - 810 (724)
     - 272 (255)
   * - ``clk`` insertion at SS (sign-off's clock latency of the level)
     - 171.9 ps
     - 155.3 ps
     - 292.2 ps
     - 290.6 ps
   * - ``clk`` skew over the level's sinks at SS (sign-off)
     - 26.0 ps
     - 18.9 ps
     - 48.6 ps
     - 56.4 ps
   * - Crosstalk bound, setup at SS and hold at FF (flat)
     - n/a
     - n/a
     - +21.8, +0.6 ps
     - +14.2, +1.1 ps

Changes since release 1.3:

- Two new levels with their own sign-off configurations
  (``signoff/mxu_partition_1ghz.toml``, ``signoff/mxu_top_1ghz.toml``, with
  the locked limits), design files, constraints, layout settings
  (``flow/mxu_partition_1ghz``, ``flow/mxu_top_1ghz``) and make targets
  (``flow/speed_grade_1ghz.mk``).
- The grade's partition closes by cell choice alone: its repair may choose
  SLVT, and a power recovery after placement gives back the slack of paths
  that have some, which holds SLVT at 29.5%.
- The grade's top moves the load port's data gate one level of the tree up
  and offers the kit's delay cells to hold repair alone: the load port's
  input hold buffers fall from 724 (E1) to 255. The spine's scan inputs get
  10 ps more hold margin in the flow, and ``scan_in[39]`` keeps +23.6 ps in
  the crosstalk bound where E1 kept +0.6 ps.
- ``make signoff`` builds and judges the grade after the 900 MHz levels and
  runs the project's checks on its top (``make checks-1ghz``); ``make
  handoff`` builds and checks the grade's set; CI adds the grade's lock and
  design checks and early sign-off. The 900 MHz builds are unchanged.

Release 1.3 (ECO 1)
-------------------

Release 1.3 is release 1.2 with ECO 1, which makes the load port and the
drain port full rate as a functional ECO on the routed top of release 1.2,
with the partition unchanged. Its figures below are those of release 1.4's
release run, whose 900 MHz layouts equal release 1.3's.

.. list-table:: ECO 1 targets (the ECO bench on the patched RTL and in gate-level simulation of the ECO'd netlist; the release 1.2 column is the same bench on release 1.2's RTL)
   :header-rows: 1

   * - Figure
     - Case
     - Goal
     - Release 1.2
     - Release 1.3
   * - ``load_element_cycles``
     - 128 element beats back to back into the idle banks while a pass runs
     - at most 128
     - 382
     - 128
   * - ``load_pass_cycles``
     - a pass's 132 beats in the recommended order (interface guide, section Rates)
     - at most 160
     - 394
     - 136
   * - ``drain_tile_cycles``
     - one DRAIN's 128 beats with ``drain_ready`` high beside a pass
     - at most 128
     - 252
     - 128
   * - ``bench_pass_cycles``
     - as before
     - at most 1,024
     - 1,024
     - 1,024

Changes since release 1.2:

- RTL, as the patch ``eco/eco1/rtl.patch`` that make applies to a copy
  (``make eco1-sources``): ``load_ready`` no longer waits for a registered
  offer. It stays high after each beat that leaves the load port register
  in its first cycle, judged from the pins, and the micro-op port sees the
  load on the pins. The drain collector's buffer grows from four to eight
  entries. The interface guide gives the new behaviour, with release 1.2's
  where it differs, and the review of the ECO plan (findings E1 to E8) is in
  the design review.
- Testbench, as the patch ``eco/eco1/tb.patch``: four new tests, the three
  figures above, the ready rule checked after every transfer, and three
  existing checks changed where the new rates made them wrong
  (Verification, section ECO 1 bench).
- Layout: ECO 1 is three stages on ``final.odb`` of the release 1.2 top
  (``make route-eco1``; run record ECO 1 on the routed top).
  ``scripts/eco_patch.py`` finds the 288 endpoints whose cones changed and
  brings those cones, 1,036 new flops and 4 clock gates into the routed
  database; 1,339 cells whose loads went with the old cones are removed. The
  new cells are spread over free sites with every start cell locked, a tree
  is built below each new clock gate, the new flops join the spine's chains,
  and repair touches only the ECO's cells and nets.
- Sign-off: ``signoff/mxu_top_eco1.toml`` with the locked limits, the ECO's
  goals and a frozen table against the release 1.2 top (written from the
  patch report); ``make signoff`` builds and judges the ECO'd top and runs
  the project's checks on it, and CI adds the ECO's source checks and early
  sign-off.

.. list-table:: The top before and after ECO 1 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.2 (T14)
     - Release 1.3 (E1)
   * - Placed cells of the spine (without taps and fillers)
     - 16,865
     - 19,023
   * - Cell area
     - 2,555.9 um2
     - 3,061.3 um2
   * - Power on the workload
     - 133.55 mW
     - 133.76 mW
   * - Worst setup slack at SS
     - +190.7 ps
     - +192.8 ps
   * - Worst hold slack at FF
     - +3.8 ps
     - +2.6 ps
   * - Crosstalk bound, setup at SS and hold at FF
     - +21.8 ps, +0.8 ps
     - +21.8 ps, +0.6 ps
   * - Hold buffers of the spine (on the load port's inputs)
     - 791 (724)
     - 810 (724)

The frozen check counts 3,497 cells added, 1,339 removed, none resized or
moved, and 7,545 nets rerouted. The load port's 724 input hold buffers stay,
since the ECO does not rebuild those registers.

.. list-table:: 900 MHz targets against measured results (release 1.4's release run unless a run is named)
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Setup at SS, 900 MHz, 35 ps uncertainty, 5% OCV
     - slack at least 0
     - partition +40.9 ps, ECO'd top +192.8 ps (release 1.2 top +190.7 ps)
     - R6, E1, T14
   * - Hold at FF, 8 ps uncertainty
     - slack at least 0; partition 6 ps beyond
     - partition +7.0 ps, ECO'd top +2.6 ps (release 1.2 top +3.8 ps)
     - R6, E1, T14
   * - Flat timing across both levels, every mode, SS and FF
     - slack at least 0
     - func, mbist and shift: setup +40.9 ps at SS (shift +4,990.1 ps at its 10 ns period), hold +2.6 ps at FF
     - release run, ``make checks-eco1``
   * - Static IR drop
     - 2.5% per rail: top 1.9%, partition 0.6%
     - ECO'd top VDD 1.62%, VSS 1.49%; partition VDD 0.28%, VSS 0.30%; flat bound (top plus partition) VDD 1.90%, VSS 1.79%
     - R6, E1
   * - DRC, LVS, routing
     - no marker beyond a stock block's
     - none at any level; the ECO's incremental global route ends with 11 gcell edges over their adjusted capacity by 16 tracks in all, each with free tracks
     - R6, E1
   * - Pass rate
     - at most 1,024 cycles a pass
     - 1,024 (``FIGURE pass_cycles``, 18 passes with loads and drains)
     - bench ``+test=workload``
   * - MMA acceptance to first accumulator write
     - at most 16 cycles
     - 14 (north 13), 15 at worst, checked on every MMA by assertion
     - every bench run
   * - BIST session, from the START write to ``bist_done``
     - within 20,000 cycles, pass or fail per macro
     - 2,646 ``clk`` cycles; faults in an element bank, a scale bank and an accumulator of ``u_partition_se`` each fail their own bit, and a core reset aborts a session
     - bench ``+test=apb,bist``; release run, ``make checks-eco1``
   * - SRAMs inert in scan shift
     - no read or write during shift
     - no enable active at any edge of any of the 14 macros, after traffic and during BIST
     - release run, ``make checks-eco1``
   * - Cells
     - about 114,000 placed
     - 107,495 placed (ECO'd spine 19,023, partition 22,118)
     - R6, E1
   * - SLVT share
     - at most 35% of cells
     - partition 2.7%, ECO'd top 0.0% (4 cells)
     - release run, ``make checks-eco1``
   * - Outline
     - about 1.4 wide over tall; partitions at 52%, channels at most 10 um
     - 272.9 x 186.3 um (1.46); partitions 76.4 x 86.9 um at 51.7%; channels 9.64 um
     - T14 and E1 (frozen), ``make floorplan-check``
   * - Scan chains
     - every flop, at most 350 a chain
     - 48 chains: partition 8 x 226 or 227; spine 15 of 246 to 350 (eight at 350), with the ECO's 1,036 new flops; ``pclk`` 1 x 85
     - release run, ``make checks-eco1``
   * - Clock tree across both levels
     - clock-pin transition at TT at most 60 ps
     - worst clock-pin transition 46.3 ps at TT; ``clk`` insertion 280.4 ps at SS over the spine registers from an ideal edge at the pin, each partition's registers within 2.6 ps earlier to 2.7 ps later; skew over every sink 48.6 ps at SS, between two of the ECO's new entries, and 39.5 ps at FF
     - release run, ``make checks-eco1``
   * - Power on the workload
     - no limit
     - ECO'd top 133.8 mW with four partitions of 23.9 mW
     - E1

Crosstalk is bounded, not analysed: no SI analysis was run. Flat timing with
every coupling capacitor counted twice for setup and not at all for hold
leaves setup slack of +21.8 ps at SS and hold slack of +0.6 ps at FF on the
ECO'd top (release run, ``make checks-eco1``), both on release 1.2's own
paths. The hold bound is the tightest of the project's checks: the margins
were set from it (Implementation plan, section Timing budgets). ECO 1 moved
it by 0.2 ps, because its new sinks moved the mean clock arrival from which
the port delays count (run record ECO 1 on the routed top). On the 1 GHz top
the bound leaves +14.2 ps of setup at SS and +1.1 ps of hold at FF (``make
checks-1ghz``), the hold on a scan step out of the early-clocked load port
registers, and ``scan_in[39]``, the thinnest path on E1, keeps +23.6 ps
(``make scan-input-report-1ghz``).
