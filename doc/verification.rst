Verification
============

The unit is verified by a self-checking top-level testbench (``mxu_tb``)
that was written from the interface guide, against a reference model in
SystemVerilog (``model/mxu_model_pkg.sv``). The partition is tested where it
stands, through the top. Every drained tile is compared with the model bit
for bit, and protocol checkers watch every port.

Reference model
---------------

The model implements the Arithmetic section of the interface guide and a
model of the unit's banks, scale slots and accumulator tiles that follows
the Ordering table. Its octet arithmetic is checked at the start of every
run against 38 cases in ``tests/cases/model_cases.hex``, which
``tests/cases/model_cases.py`` generates with exact rational arithmetic,
independently of the model. The file is generated; run the script to
rebuild it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - 18 passes, each with fresh operands and scales loaded into the idle banks while the previous pass runs, and each tile drained while the next pass runs on the other tile. Prints ``FIGURE pass_cycles N`` and fails above 1,024. Its activity gives the power figures.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random micro-op and load mixes in every format, start-from-zero and accumulating passes, random valid gaps and drain back-pressure.
   * - ``+test=special``
     - NaN of each format alone in A and in B, and infinity times zero with the zero on either side, at every lane and product position; NaN and infinity elements, infinity times zero, infinities of both signs, the NaN scale 0xFF, subnormal elements, FP32 overflow and flush to zero, products truncated away by the alignment, mixed formats, MXINT8 extremes.
   * - ``+test=ordering``
     - Scale loads followed at once by an MMA on that slot, in both beat orders; a reload of a slot that a running pass uses; the deadlock sequence of review finding R8; DRAIN then MMA on one tile; DRAIN of a busy tile then of an idle one; back-to-back passes on one tile and on alternating tiles; two loads to one address.
   * - ``+test=bist``
     - A session on an idle unit, closed ports, zeros afterwards, traffic after DONE; refusal during a pass and during a stalled drain; a START next to a micro-op handshake. Prints ``FIGURE bist_cycles N``, the session length as the interface guide defines it, and fails above 20,000.
   * - ``+test=bist_fault`` with ``+memory_fault=u_bank_b1``, ``=u_partition_se.u_accumulator1`` and ``=u_``
     - An injected fault fails exactly the named memory's bit, or all 14.
   * - ``+test=reset_core +seed=3``
     - ``rst_n`` alone in mid-traffic and mid-session, at the minimum length and longer, at several phases of the BIST crossing, with offers in the first cycle after the reset. ``rst_n`` early, midway and during the last writes of a pass on one tile, after which the other tile must drain with the values that it held.
   * - ``+test=reset_apb +seed=4``
     - ``presetn`` alone and both resets together, mid-session and mid-traffic, with an APB access in the first cycle after the reset.
   * - ``+test=apb``
     - Register reset values, read-only fields, unmapped addresses, ``CONTROL.UOP_ENABLE``, ``ERROR.BAD_UOP`` and ``BAD_LOAD``.

Assertions in the RTL check, on every MMA of every run, that its first
phase-1 beat reaches the southern partitions within 9 cycles of acceptance,
and that each partition writes word 0 of every sub-block six cycles after
its phase-1 beat. Together they keep the first accumulator write within 16
cycles.

Surviving mutants
-----------------

The mutant check of each level draws its mutants with the default seed. On
the current RTL and bench, 29 of the top's 30 mutants over all modules and
19 of its 20 control mutants are caught, and 29 of 30 and 16 of 20 at the
partition's level, so both levels pass their bars. The seven survivors below
change nothing at the unit's ports under the interface guide, as argued from
the RTL. None is proved. The equivalence job ``tools/mutant_proof.sh``
compares a partition mutant with the RTL after ``rst_n`` has been held for
40 ns, with each accumulator macro seen through its enabled pins. It ended
without an answer for the convert and add clock gates (about 640 s each),
the write clock gate (1,607 s) and the BIST enable register (1,432 s). For
the drain read register (partition 99) and the held partition reset (top 93)
it found a difference at the partition's own pins within a minute, which is
expected: the drain data changes in cycles that the drain collector does not
sample, and the accumulators are written after the reset. For those two only
the argument at the unit's ports below stands. Partition 103 has no entry in
the job.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no test can see it
   * - Top 6
     - The add-stage clock gate of ``u_partition_se`` is always enabled.
     - The adder registers load on extra edges, but each is read only at the write-stage edge that follows one of its enabled loads. Otherwise only the write data register differs, in the cycles of a reset, while the macro's write enable is low.
   * - Partition 25
     - The convert-stage clock gate is always enabled.
     - The old word and contribution registers are read only at the add-stage edge that follows one of their enabled loads.
   * - Partition 93
     - The write-stage clock gate is always enabled.
     - The write data register loads on every edge, but the macro takes it only in a cycle with the write enable high, and both are set at the same edge.
   * - Partition 99, 103
     - The partition's drain read register loads 1 out of reset, or is held at 1.
     - The accumulator read port reads the drain address in every cycle that no pass read uses, and the partition's drain data changes in every cycle. The pass read keeps the address, and the drain collector takes the partition's drain data only in the one cycle after each real read, in which it is the same. Only power changes.
   * - Partition 100
     - The partition's BIST enable register has no reset.
     - Its source is held low by the spine's reset a cycle before the partition's reset starts, so the register is low in every cycle of the partition's reset but the first.
   * - Top 93
     - The reset register of ``u_partition_ne`` is held at 1.
     - The partition's pass pipeline empties by itself, because the spine sends no beat, drain read or BIST control while it is in reset. Its extra writes after the fifth edge go only to the tile of the pass in flight, which the reset rule makes undefined. Its sticky BIST fail bits are cleared by every session before it compares.

Known gaps
----------

These were found by reasoning, by mutants or during bench development, and
stay open.

- Scan shift is never exercised by the bench, since ``scan_en`` and
  ``test_mode`` are held low. The scan shift simulation covers the chains
  instead.
- The bench sees only the ports, so it does not check that the last
  accumulator write after ``rst_n`` falls comes at the fifth edge. That edge
  was read from the RTL and seen in one simulation of ``+test=reset_core``
  with a probe on the partitions' write enables. The bench checks the
  port-level part of the reset rule, that a tile with no pass in flight
  keeps its values.
- After the first drain mismatch the bench's beat check stops advancing, so
  only the first failure of a run is meaningful.
- The first-write limit of 16 cycles is seen only by the RTL assertions,
  not at the ports.
- In release 1.2 the micro-op and load ports take at most one transfer
  every third cycle, because ``uop_ready`` and ``load_ready`` are decided
  from the registered offer, and a drain runs at half rate, about 260
  cycles a tile. ECO 1 makes the load and drain ports full rate (see
  below). The micro-op port stays at one transfer in three cycles.
- The release 1.2 bench never offers a load and an MMA that reads its
  target in the same cycle. The ECO 1 bench does (``test=load_port``).
- In the 30 ns between one end of a crossing entering reset and the other,
  STATUS, ERROR or a captured BIST result can show a changing value for one
  ``pclk`` cycle before that end is cleared too.
- The sticky fail and compare registers of the spine memory wrappers have
  no reset. They are unknown until the first session clears them and are
  read only at the end of a session.
- ``LANE_ELEMENTS`` of 2 is not built.

ECO 1 bench
-----------

The ECO'd top is verified by the same bench with the patch
``eco/eco1/tb.patch`` applied, which make applies to a copy under the build
folder (``make eco1-sources``). The bench in ``tb/`` stays as it is. The
patch was written from the interface guide's ECO 1 behaviour, without the
RTL patch. ``+test=`` takes a comma-separated list, both resets being
pulsed between tests, so that the twelve runs hold the new tests. Each old
test still runs first in its run with its own seed.

.. list-table:: Runs of the ECO 1 bench
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``, ``random``, ``special``, ``ordering``, ``bist_fault``
     - As for release 1.2.
   * - ``+test=apb,bist``
     - The release 1.2 ``apb`` and ``bist`` tests in one run.
   * - ``+test=reset_core,port_reset +seed=3``
     - ``reset_core``, then ``rst_n`` alone at the minimum length in an element burst, in a run of scale beats into one slot, beside a pass, in a DRAIN at full rate and in a DRAIN with its buffer full, each followed by a load and a DRAIN offered in the first cycle after the pin rises. ``presetn`` alone in a 128-beat burst and in a DRAIN, both of which must still take 128 cycles, with a load, a DRAIN and an APB read offered in the first cycle after it rises.
   * - ``+test=reset_apb,port_bist +seed=4``
     - ``reset_apb``, then a BIST start during 32 scale beats back to back, with an element beat waiting for a running pass's bank, during a full-rate element stream, with the last beats of a tile in the drain buffer, and during a DRAIN with ``drain_ready`` toggling.
   * - ``+test=load_port,drain_port +seed=5``
     - ``FIGURE load_element_cycles``, ``load_pass_cycles`` and ``drain_tile_cycles`` (each fails above its goal); idle ``load_ready`` and transfers in the first cycle of an offer; element beats that wait for a pass with unmapped and scale beats behind them; beats to the first-fetched words and scales of the next pass taken 3, 2 and 1 edges before and at the edge at which that MMA is taken; a load and an MMA taken at one edge on every bank and slot relation; scale beats back to back during a pass and into slots that the running or a waiting MMA reads; ``drain_ready`` low for 40 to 200 cycles with the buffer full, toggling each cycle and in random runs, and the last beat of a DRAIN held back.

In every run the bench also checks ``load_ready`` after each transfer
against the guide's table, high on an idle port, and low (with
``uop_ready``) while the core domain is in reset. Three checks of the
release 1.2 bench changed, because the new rates made them wrong: the load
port's check that no transfer comes in the first cycle of an offer is gone
(the micro-op port's stays); a micro-op and a load taken at one edge reach
the model micro-op first, as the Ordering section says; and a core reset
forgets the unit's state only after the transfers of the edge before it,
which a drain at full rate meets at almost every edge (the flaw was in
release 1.2 too).

On the patched RTL the figures are 128, 136 and 128 cycles against goals
of 128, 160 and 128, and ``pass_cycles`` is 1,024. Sign-off's gate-level
simulation runs the same twelve runs on the patched synthesized netlist and
on the ECO'd routed netlist, each from three random start states and from
all ones, and all 24 pass in the release run of release 1.3, so each run's
bound on its figure holds on the netlists too. Each new check was seen to
fail once: on the release 1.2 RTL (idle ready, first-cycle transfers,
the three figures at 382, 394 and 252 cycles), under a mutant, or with a
fault put into a scratch copy of the bench.

Mutants and coverage of the patched RTL: 29 of the 30 default mutants and
19 of 20 control mutants are caught; the two survivors are Top 6 and Top 93
above, in the unchanged partition. All 12 default mutants in the load port,
the micro-op port and the drain collector are caught, and of 27 more drawn
there with seeds 2 to 4, all are caught but one that was proved equivalent
(a reset term of ``drain_last_taken``). Draws with seeds 2 to 4 leave
survivors outside the changed units (seed 2: 16, 19, 97; seed 3: 7, 21, 90,
91; seed 4: 13, 25, 26, 94, 100, 106, 108), which predate the ECO and are not
argued here. Line coverage is 99.6% and branch coverage 99.3%; the
uncovered points lie outside the changed units.

Hazards of ECO 1 without a test in the patched bench:

- The exact cycle at which ``load_ready`` rises again after a waiting
  element beat or a scale beat. Only the cycle after the transfer, and the
  spacing of back-to-back scale beats (at most 20 cycles), are checked.
- The timing of a scale beat's release when it waits for an earlier pass's
  K-block 0 in mid-pass. The results are checked.
- The bound of nine beats held or in flight after ``drain_ready`` falls,
  the rate at which reading resumes, the 14 cycles from the last fetch to
  the start of reading and the 9 cycles to the first beat: none is visible
  at the ports.
- The micro-op port's use of the load pins for a beat to an idle bank: the
  beat is written in the next cycle, before any fetch, so a fault there is
  not visible. It is covered only where the beat waits.
- The refusal of a BIST start that finds the last element beat of a stream
  still in the load port register on an idle unit: both stream variants
  ran the session.
- Resets in the new tests are 40 ns long only, at one random beat and phase
  for each case.

1 GHz speed grade
-----------------

The grade's levels run the benches of the levels that they derive from,
unchanged: ``mxu_partition_1ghz`` the partition's bench, through the top as
for ``mxu_partition``, and ``mxu_top_1ghz`` the ECO 1 bench. Each design
file gives ``clk`` at 1.0 ns, and the bench takes its period from there, so
every run, the gate-level simulations and the figures run at 1 GHz.
``pass_cycles`` stays 1,024 and ECO 1's three figures 128, 136 and 128
cycles. A BIST session takes 2,650 cycles, four more than at 900 MHz: its
2,583 core-domain cycles stay, and its crossings and the registered status
take the same number of ``pclk`` periods, which hold more ``clk`` cycles at
1.0 ns. The RTL is that of release 1.3, so sign-off's mutants and coverage
give the same figures as on the 900 MHz levels.

The project's checks run on the grade's routed flat netlist (``make
checks-1ghz``): the scan shift, reset, BIST and shift-inert benches in
``tests/`` take the grade's period (``CLK_PERIOD_NS``, 1.111 ns unless
given), and flat timing, the clock report and the crosstalk bound read the
grade's constraints. Runs and figures are in the run record of the grade.

Gaps of the grade:

- With ``clk`` at 1.0 ns and ``pclk`` at 10 ns, the bench's clocks keep
  one phase for a whole run, so the crossings, the BIST length and the
  reset tests meet one phase of ``pclk`` against ``clk`` only. The bench is
  locked and draws no phase, so this is not covered.
- The synchronizers' MTBF at 1.0 ns is not computed, since the kit gives no
  resolution time constant for its flops.

ECO 2 bench
-----------

``mxu_top_1ghz_eco2`` runs the locked bench with ECO 1's patch and then ECO
2's own (``eco/eco2/tb.patch``), on the doubly patched RTL. Its new run,
``+test=control,load_enable,load_enable_bist,load_enable_reset``, gives
``pclk`` a period of 10.37 ns (``+pclk_half_ns=5.185``), so that the APB
writes fall at every phase of ``clk`` (33 timed writes from 0.01 to 0.99 of
a period after an edge), and drives both resets for 40 ns.

.. list-table:: ECO 2 tests
   :header-rows: 1

   * - Test
     - What it checks
   * - ``control``
     - CONTROL reads 0x3 after reset and keeps bits 1:0 of every write; ID reads 0x4D580002; unused bits read 0; with LOAD_ENABLE at 0 an MMA and a DRAIN complete while no beat is taken.
   * - ``load_enable``
     - Eight bursts of 128 beats with ``load_valid`` held, each cleared and set again at once or later: no transfer from edge 5 after a write of 0, transfers again by edge 5 after a write of 1, the port closed at least 15 cycles, and every beat seen once by the model (1,110 of 1,110). Single beats at each of edges 1 to 4 around the close complete, a beat waiting behind an MMA completes after the close.
   * - ``load_enable_bist``
     - A start with scale beats still arriving and LOAD_ENABLE at 1 is refused as before; a start after a clear runs, as does a clear after START, and the port stays closed after the session until a write sets LOAD_ENABLE.
   * - ``load_enable_reset``
     - An APB reset alone with LOAD_ENABLE at 0 returns it to 1 and reopens the port by edge 7 after ``presetn`` rises; a core reset alone keeps it at 0 and the port closed until a write.

Two checks of the windows run in every run of the level: no transfer from
edge 5 after any write of 0, and none from edge 6 after ``presetn`` falls
until it rises. The existing checks that ECO 2 makes wrong (ID, CONTROL's
reset value, writes that meant UOP_ENABLE alone, the ``load_ready`` table
while LOAD_ENABLE holds the port, the port reset limits) are changed and
listed in ``eco/eco2/tb_changes.rst``, with the 19 bad copies of the RTL
that the new checks refuse and the ECO 1 RTL, on which four runs fail.
Sign-off's mutants catch every mutant of the changed units in the default
draw; coverage stays at 99.6% of lines and 99.3% of branches.

Gaps of ECO 2:

- The simulation has no metastability, so at every phase the port closes
  and opens at edge 3; the later edge that the guide's bounds allow is never
  produced.
- With ``pclk`` at 10 ns and writes at least two ``pclk`` periods apart,
  LOAD_ENABLE's crossing and a BIST start's cannot overlap, so the tests
  take both orders instead.
- The check that ``load_ready`` does not move at edges 1 and 2 after a
  write follows from the two-flop synchronizer and the registered ready,
  not from a figure of the guide.
- A survivor of another mutant draw, ``core_reset_apb_n`` stuck at 1 in
  ``mxu_control``, only slows STATUS and ERROR after a core reset, for
  which the guide gives no bound, so no test takes it.

The gate-level change itself is checked by the patch script's compare with
the synthesized netlist of the doubly patched RTL, by sign-off's
equivalence and RTL checks and gate-level runs on the ECO'd layout, and by
the project's checks on its flat netlist (``make checks-eco2``).
