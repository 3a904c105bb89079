Sign-off of the BIST handshake repair (T15, E2, GT3, EC3)
=========================================================

A core reset that entered the core domain after a BIST session or refusal
had reopened the ports, but before DONE was set, ended the session with
DONE and ABORTED and a zero result, where the interface guide's BIST
section says that the result is reported. Release 1.6 listed the case and
let its sign-off runs count it with ``+bist_late_abort=listed``. The APB
side aborted every session that was not idle as soon as its copy of the
core reset arrived, and the core reset also cleared the acknowledge, the
result and both handshake synchronizers, so an acknowledge still crossing
was lost.

The handshake is now cleared by the APB reset alone. The APB side keeps
the request up when it sees the core reset, waits three ``pclk`` cycles for
an acknowledge, and declares the abort only if none arrives. The
acknowledge rises at the edge at which the port registers reopen, and not
where a core reset keeps them closed, and the BIST controller leaves reset
waiting for the request to fall (Implementation plan, section Test). The
plusarg is gone, and the reset sweep now also cuts sessions that run on an
idle unit at every ``clk`` edge from five before the reopening until DONE
(Verification, section Reset sweep). The partitions are not touched, so
R6 and GP2 stand. Every top was laid out again from the repaired RTL, ECO 1
was made again on the new ``mxu_top`` and ECO 2 on the new grade top.

Runs on the way
---------------

The first repair raised the acknowledge one edge before the port registers
reopened. The session-end part of the sweep, written from the guide by
itself, reported DONE for resets that entered one edge before and at the
reopening, where the ports never reopened. The port hold now falls with
the last drain cycle, so the core domain's part up to the reopening is
2,582 cycles, and the session length is unchanged.

On the rebuilt tops both ECO scripts stopped: ECO 1's on a ``test_mode``
input buffer that repair had replaced by one of its own, and ECO 2's on a
CONTROL word decode that the new base no longer carried on one net. ECO 1
now takes either buffer, and ECO 2 builds the decode on five spares.

A first sign-off run from a clean checkout of 16bc84c failed two checks on
``mxu_top``, both of which had passed on release 1.6:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
           fail reset/rst_n: presetn to u_control.u_apb_registers.apb_prdata[10]: stage 1 of 2 ...
   FAIL  gatesim      12 of 24 items passed
           fail synth/test=workload: fails from seed3: %Error: mxu_partition.sv:430: Assertion failed ...

Synthesis had built each reset synchronizer's test bypass as an OA222 with
the redundant term of the pin and stage 2, which holding ``test_mode`` at 0
does not cut, and the channel registers of the partitions' BIST controls
could start high while a partition's reset register started low. The RTL
now keeps the bypass's two terms as nets of their own, and clears the
channel registers while either reset is low (commit df59f8d). A second run
from 7ed4b04 passed R6, T15 and E2 and was stopped for one more bench
check (no transfer before the fourth edge after ``rst_n`` rises, commit
14b1d0b). None of these runs' results is used below.

The run
-------

The run built a clean checkout of commit 14b1d0b, with ``build/`` a new
link to an empty folder, by ``make signoff SIGNOFF_FLAGS=--record
THREADS=8``. It started at 16:55:58 UTC on 2026-12-26 and ended at
20:32:37 UTC, 3 hours 36 minutes 39 seconds later. ``make -j2
mutant-seeds THREADS=3`` ran beside it on the same sources until 17:52, and
CI (``.ci/run`` with an empty ``HOME``) ran at 14b1d0b in another checkout
from 17:57 to 18:27, passing its 12 steps in 29 min 39 s.

.. code-block:: text

   SIGNOFF PASS mxu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mxu_top_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' final DEF files equal release 1.6's byte for byte (a build
of aac969b on this machine with ``THREADS=8``). ``runs/signoff.csv`` holds
the figures that this run recorded.

.. list-table:: Before (release 1.6's release run) and after (this run), sign-off figures
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Power (mW)
     - IR VDD, VSS (%), this run
   * - ``mxu_partition`` (R6)
     - +40.9, +40.9
     - +7.0, +7.0
     - 22,118, 22,118
     - 23.95, 23.95
     - 0.28, 0.30
   * - ``mxu_top`` (T14, T15)
     - +190.7, +212.7
     - +3.8, +6.3
     - 16,865, 16,788
     - 133.55, 133.65
     - 1.62, 1.49
   * - ``mxu_top_eco1`` (E1, E2)
     - +192.8, +198.1
     - +2.6, +6.4
     - 19,023, 18,868
     - 133.76, 133.86
     - 1.62, 1.49
   * - ``mxu_partition_1ghz`` (GP2)
     - +30.1, +30.1
     - +6.4, +6.4
     - 23,818, 23,818
     - 26.53, 26.53
     - 0.30, 0.32
   * - ``mxu_top_1ghz`` (GT2, GT3)
     - +85.6, +111.1
     - +6.1, +6.6
     - 19,064, 18,873
     - 146.79, 146.78
     - 1.72, 1.65
   * - ``mxu_top_1ghz_eco2`` (EC2, EC3)
     - +85.6, +111.1
     - +6.1, +5.2
     - 19,064, 18,873
     - 146.79, 146.78
     - 1.72, 1.65

Bench
-----

Every level passes 12 of 12 runs, and 24 of 24 gate-level runs. The
reset sweep's BIST part now has 403 cases at 900 MHz (231 in the handshake
sweep of refused starts and 172 session ends, 57, 57 and 58 in the three
thirds of the ``clk`` period) and 423 to 426 (249 or 252, and 174, 58 in each third) at 1 GHz, all passing;
no session aborts after its ports reopened. Every crossing meets 20 of 20
phase bins at every level, and sessions over the phases last 2,645 to 2,646
cycles at 900 MHz and 2,647 to 2,648 (2,654 to 2,655 after ECO 2) at 1 GHz, as in release 1.6.

.. list-table:: Bench, coverage and mutants of the default draw (this run)
   :header-rows: 1

   * - Level
     - Simulated (s)
     - Lines, branches (%)
     - Mutants, all and control
   * - ``mxu_partition``
     - 19.8
     - 100.0, 100.0
     - 29 of 30, 16 of 20
   * - ``mxu_top``
     - 15.4
     - 99.1, 99.3
     - 29 of 30, 19 of 20
   * - ``mxu_top_eco1``
     - 20.6
     - 99.1, 99.5
     - 29 of 30, 19 of 20
   * - ``mxu_partition_1ghz``
     - 23.7
     - 100.0, 100.0
     - 29 of 30, 16 of 20
   * - ``mxu_top_1ghz``
     - 22.2
     - 99.1, 99.5
     - 29 of 30, 19 of 20
   * - ``mxu_top_1ghz_eco2``
     - 29.3
     - 99.1, 99.5
     - 29 of 30, 19 of 20

Coverage of lines at the tops is 99.1%, against 99.6% in release 1.6, still
above the bar of 90%. The lines left out are the APB side's abort of a
START that completes at the very edge at which its copy of the core reset
first reads low (``mxu_apb_registers.sv`` lines 141 to 146). No run lands a
START there, and the Verification guide lists it among the known gaps.

The simulated time is the simulator's own time for the twelve runs, here
under the load of the mutant draws beside the run, against 10.7 to 21.9 s
in release 1.6. The session ends took about 5 s a level in runs of their
own.

Project checks
--------------

``make checks-eco1`` passed on E2: scan 48 chains, longest 350; no control
unknown after reset; SLVT 2.7% and 0.0%; flat timing at SS and FF in func
and mbist, setup +40.9 ps and hold +6.4 ps; BIST on the routed flat
netlist in 2,646 cycles, each fault in its own bit, a core reset aborting;
no SRAM enable in shift; worst clock-pin transition 46.3 ps at TT;
crosstalk bound +21.7 ps setup and +2.0 ps hold (release 1.6: +21.8 and
+0.6).

``make checks-1ghz`` passed on GT3: scan 48 chains, longest 319, and the
partition's 8, longest 231; no control unknown after reset; SLVT 28.8% and
0.2%; flat timing setup +30.1 ps at SS and hold +6.4 ps at FF; BIST in
2,650 cycles; no SRAM enable in shift; worst clock-pin transition 46.4 ps
at TT; crosstalk bound +11.7 ps setup and +1.0 ps hold.

``make checks-eco2`` passed on EC3 with GT3's scan, reset, SLVT, flat
timing, BIST, shift and clock figures, and a crosstalk bound of +11.7 ps
setup and +0.7 ps hold (release 1.6: +0.9). ECO 2 took 23 spares on GT3 (18 on GT2), the farthest
23.8 um from its logic, and touched 43 nets; ``frozen`` found 0 changes of
base layers, clock tree, pins, pin order and outline. The grade top now has
424 spares in 28 groups, 2.25% of its cells (394 in 26 groups, 2.07%, on
GT2), the farthest logic cell 24.4 um from a group, and every unused spare
tied (``make spare-report-eco2``).

Mutant draws with seeds 2 to 4
------------------------------

``make -j2 mutant-seeds THREADS=3`` drew again with seeds 2, 3 and 4 at
``mxu_partition``, ``mxu_top``, ``mxu_top_eco1`` and ``mxu_top_1ghz_eco2``.
The partition's draws are release 1.6's. The tops' draws moved, since the
spine's text changed: 78 survivors over the 18 draws, 48 caught by an
assertion, 9 proved (``make mutant-proofs`` passes its three jobs, two of
them on the cells that this elaboration names) and 21 listed (Verification,
section Mutants). The draw with seed 4 at ``mxu_top_1ghz_eco2`` catches 25
of 30, below sign-off's bar of 85%:

.. code-block:: text

   | mxu_top_1ghz_eco2 | 4 (all) | 30 | 25 | 0 | 0 | 3, 12, 14, 25, 26 | fail |

Its survivor 14 lets the core domain leave reset as ``rst_n`` rises. The
reset sweep's new check that nothing is taken before the fourth edge after
the rise does not see it at this level, because both enable synchronizers
restart at the early release and still hold the ports to edge 4. The port
checker sees the early release at the other levels (replay
``core_reset_early_release``). It stays listed.

Not run
-------

The hand-off sets were not built again for this change, so those of
release 1.6 describe the previous tops. ``make handoff``, its bad cases,
the budget reports, the floorplan checks and the bad cases of the project's
checks were not run on this build.
