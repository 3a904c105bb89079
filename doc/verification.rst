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

Every level runs twelve runs, and ``+test=`` takes a comma-separated list of
tests, with both resets pulsed between them. The partition's levels and the
release 1.2 top ``mxu_top`` run the list below. ``+pclk_half_ns=`` sets
the half period of ``pclk`` (5.0 ns by default); 5.212 ns at 900 MHz and
5.191 ns at 1 GHz give periods that are no whole multiple of ``clk``'s (see
Clock phases). ``+timeout_ns=`` raises the bench's watchdog for the longer
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - 18 passes, each with fresh operands and scales loaded into the idle banks while the previous pass runs, and each tile drained while the next pass runs on the other tile. Prints ``FIGURE pass_cycles N`` and fails above 1,024. Its activity gives the power figures.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random micro-op and load mixes in every format, start-from-zero and accumulating passes, random valid gaps and drain back-pressure.
   * - ``+test=special,gates``
     - ``special``: NaN of each format alone in A and in B, and infinity times zero with the zero on either side, at every lane and product position; NaN and infinity elements, infinity times zero, infinities of both signs, the NaN scale 0xFF, subnormal elements, FP32 overflow and flush to zero, products truncated away by the alignment, mixed formats, MXINT8 extremes. ``gates``: five passes from zero aimed at the partition's datapath (see Survivors in the partition's units).
   * - ``+test=ordering``
     - Scale loads followed at once by an MMA on that slot, in both beat orders; a reload of a slot that a running pass uses; the deadlock sequence of review finding R8; DRAIN then MMA on one tile; DRAIN of a busy tile then of an idle one; back-to-back passes on one tile and on alternating tiles; two loads to one address.
   * - ``+test=bist``
     - A session on an idle unit, closed ports, zeros afterwards, traffic after DONE; refusal during a pass and during a stalled drain; a START next to a micro-op handshake. Prints ``FIGURE bist_cycles N``, the session length as the interface guide defines it, and fails above 20,000. It keeps ``pclk`` at 10 ns, so that the figure compares with the guide's.
   * - ``+test=bist_fault`` with ``+memory_fault=u_bank_b1``, ``=u_partition_se.u_accumulator1`` and ``=u_``
     - An injected fault fails exactly the named memory's bit, or all 14.
   * - ``+test=reset_core,reset_sweep +seed=3 +sweep_part=bist``
     - ``reset_core``: ``rst_n`` alone in mid-traffic and mid-session, at the minimum length and longer, at several phases of the BIST crossing, with offers in the first cycle after the reset; ``rst_n`` early, midway and during the last writes of a pass on one tile, after which the other tile must drain with the values that it held. Then the reset sweep over the BIST handshake (see Reset sweep).
   * - ``+test=reset_apb,reset_sweep +seed=4 +sweep_part=control``
     - ``reset_apb``: ``presetn`` alone and both resets together, mid-session and mid-traffic, with an APB access in the first cycle after the reset. Then the reset sweep over the CONTROL enables.
   * - ``+test=apb,spine,phases,reset_sweep +sweep_part=status``
     - ``apb``: register reset values, read-only fields, unmapped addresses, ``CONTROL.UOP_ENABLE``, ``ERROR.BAD_UOP`` and ``BAD_LOAD``. ``spine``: STATUS and ERROR at the edges that the interface guide gives around each reset, and a DRAIN's held last beat with the next DRAIN of its tile offered. ``phases``: every crossing at every phase of ``clk`` (see Clock phases). Then the reset sweep over the status crossing.

The runs with a crossing test take the longer ``pclk`` period, and the
others keep 10 ns, which sign-off takes as the clock's period. Every run
prints the phases of ``clk`` that its crossings met.

Clock phases
------------

With ``pclk`` at 10 ns the APB clock is exactly ten ``clk`` periods at
1 GHz, and drifts by about 1 ps a ``pclk`` cycle at 900 MHz, so a run at the
nominal period meets one or a few phases of ``clk`` at every crossing. The
runs with crossing tests therefore take a ``pclk`` period that is no whole
multiple of ``clk``'s.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - ``+pclk_half_ns``
     - ``pclk`` period
     - Ratio
   * - 1.111 ns (900 MHz)
     - 5.212
     - 10.424 ns
     - 9.3825
   * - 1.0 ns (1 GHz)
     - 5.191
     - 10.382 ns
     - 10.382

The fractional part of each ratio is close to 0.382, so successive ``pclk``
edges step through the ``clk`` period by about 0.38 of it and reach every
0.05 of it within a few dozen cycles. Both periods are a little longer than
10 ns, so the APB port never runs faster than specified. The ECO 2 run
keeps its 10.37 ns.

In every run the bench records the phase of ``clk`` at which each crossing
is launched, as the time since the last rising edge of ``clk`` divided by
its period, in 20 bins of 0.05. The events are taken at the ports: the
completing ``pclk`` edge of every APB write, of every write that changes
``CONTROL.UOP_ENABLE`` (and ``CONTROL.LOAD_ENABLE`` after ECO 2) and of an
accepted START, the ``pclk`` edge that raises ``bist_done``, and the setup
edge of every STATUS read, at which the register takes the status
crossing's output. At the end of the run one line is printed for each
crossing, for example ``phases: uop_enable 20 of 20 bins (0.00-0.95)``.

The ``phases`` test waits for the ``pclk`` edge in each bin in turn and
checks the following at that phase:

- A write of 0 to ``CONTROL.UOP_ENABLE`` while micro-ops are offered lets
  no transfer take place from edge 4 after the write, and a write of 1 lets
  the held micro-op be taken by edge 4. After ECO 2 the same holds for
  ``CONTROL.LOAD_ENABLE`` with tile loads offered. These are the bounds of
  the interface guide's table in section Load enable (ECO 2), less the extra edge that the
  first synchronizer stage may take. The simulator never takes that edge,
  so the full bound (edge 5) is applied only to writes in the last bin
  before a ``clk`` edge, where a gate-level delay can push the first stage
  past it.
- STATUS reads 0 while a pass runs (from 100 to 900 cycles after the MMA is
  accepted), and 0x2 on the idle unit in every bin.
- Every BIST session on the idle unit raises ``bist_done`` within 20,000
  cycles of its START write, lasts at least the 2,560 cycles of March C-,
  and ends with BIST_STATUS at DONE alone. Sessions are started until both
  START and ``bist_done`` have met every bin, at most 40. The test prints
  the shortest and longest session.

The test fails if any of its crossings missed a bin, counting only its own
events. Over all phases, sessions last 2,645 to 2,646 cycles at 900 MHz and
2,647 to 2,648 cycles at 1 GHz, within the limit of 20,000.

Each check was seen to fail on a bad input: ``pclk`` at exactly 10 ns
(1 of 20 bins at 1 GHz, 19 of 20 for UOP_ENABLE at 900 MHz); copies of the
RTL with one more synchronizer stage on UOP_ENABLE or LOAD_ENABLE (held
micro-op taken at edge 5, transfer at edge 4 after a write of 0), with
LOAD_ENABLE rising one edge late, with 18,000 settle cycles before a
session (``bist_done`` still low after 20,000 cycles), with a March over 64
words (a session of 722 cycles), with the IDLE bit inverted or tied to 0;
and ``+memory_fault=u_bank_b1`` (BIST_STATUS 0x6).

Reset sweep
-----------

The test ``reset_sweep`` steps the fall of each reset (``rst_n`` alone,
``presetn`` alone, both together, each 40 ns long) through every ``clk``
cycle and every ``pclk`` cycle of each transfer between the clocks. A
transfer is launched at an edge seen at the ports, and the fall is placed in
the low phase of ``clk``, at least 30 ps from every clock edge. Before each
case the unit is put into a random state from ``+seed=``: sticky errors set
or not, element and unmapped loads in flight, an MMA in flight, a DRAIN
waiting with ``drain_ready`` held low, a BIST session running, and random
``CONTROL`` enables. ``+sweep_part=`` selects the crossings of a run.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launching edge
     - Span swept
     - Cases
   * - ``CONTROL.UOP_ENABLE`` (and ``CONTROL.LOAD_ENABLE`` after ECO 2, selected by reading ID)
     - ``pclk`` edge that completes the ``CONTROL`` write, both 0 to 1 and 1 to 0
     - ``clk`` cycles 0 to 5, ``pclk`` cycles 0 and 1
     - 24 (48 after ECO 2)
   * - BIST request and acknowledge
     - ``pclk`` edge of a START that is refused (a DRAIN is held)
     - every ``clk`` cycle from START to one past ``bist_done`` (0 to 67 at 900 MHz, 0 to 74 at 1 GHz), ``pclk`` cycles 0 to 8
     - 231 to 252
   * - BIST session end (``+sweep_part=bist``)
     - ``pclk`` edge of a START on an idle unit, in each third of the ``clk`` period
     - every ``clk`` edge at which ``rst_n`` enters the core domain, from 5 before the ports reopen to the last before DONE is set (5 before to 51 or 52 after)
     - 172 to 174
   * - Status snapshot toggle
     - ``clk`` edge of a transfer that sets ``ERROR.BAD_LOAD``
     - ``clk`` cycles over two round trips of the toggle (0 to 62 at 900 MHz, 0 to 70 at 1 GHz), ``pclk`` cycles 0 to 8
     - 216 to 243

After each reset the test checks the rules of the interface guide's
sections Clocks and resets and BIST. ``CONTROL`` is kept by ``rst_n`` and returns to
its reset value (0x1, or 0x3 after ECO 2) on ``presetn``, read in the first
APB access after the pin rises. ``BIST_STATUS`` and ``BIST_RESULT`` are
kept by ``rst_n`` and read zero after ``presetn``. ``ERROR`` is cleared by
``rst_n``, never shows a flag from before it, and shows the core domain's
flags again after ``presetn`` alone. ``STATUS`` reads IDLE once the unit is
empty. A session cut by ``rst_n`` ends with DONE and ABORTED, or with its
result if it had ended in the core domain, and one cut by ``presetn`` ends
without a result. After ``rst_n`` a load and a micro-op are offered in the
first cycle, and must wait while their enable is 0 and be taken once it is
1, and neither may be taken before the fourth ``clk`` edge after the pin
rises, since the core domain leaves reset at the third. In about one case in eight a tile with known values is drained after
``rst_n`` and checked against the model. A fall that lands outside its
cycle is repeated at another phase, and the test fails if a cycle of a span
is left without a fall. Each run prints the cases run and passed for every
crossing and reset.

The session-end part runs, in each third of the ``clk`` period, one session
without a reset to find the edge at which the ports reopen at the pins
(2,585 ``clk`` edges after START at every level) and the edge at which DONE
is set. It then runs one session a case, with a load held on the port so
that the reopening shows at the pins at every level. The pin falls in the
low phase after edge *c*, and the core domain enters reset at edge *c* + 3.
A reset that enters at or before the reopening edge must end the session
with DONE and ABORTED and a zero result. One that enters later must end it
with DONE alone and the session's result, read five ``pclk`` edges after the
pin rises, and ``bist_done`` must follow DONE. A case whose fall or START
slips out of its cycle or phase is repeated, and the part fails if any edge
of its span is left without a case.

The session-end part was seen to fail on the RTL of release 1.6 (DONE and
ABORTED for entries 1 to 34 edges after the reopening at 900 MHz, 1 to 32
or 33 at 1 GHz), and on a repair whose acknowledge rose one edge before the port
registers reopened (DONE reported for entries one edge before and at the
reopening).

Each check was seen to fail on a copy of the RTL with one fault: the
UOP_ENABLE synchronizer resetting to 1 and ``CONTROL.UOP_ENABLE`` returned
to 1 by ``rst_n`` (micro-op taken while UOP_ENABLE was 0), ``CONTROL``
resetting to 0 (first access after ``presetn``), the BIST controller
taking its request again after ``rst_n`` (load not taken within 400 cycles), ABORTED not cleared by
``presetn``, BAD_LOAD not cleared by ``rst_n``, and reset synchronizers one
stage short (the port checker). Not seen to fail on a fault: the STATUS
idle check, the 2,000-cycle limit on ERROR after ``presetn`` (at most 94
were seen; the guide gives the bound of its section APB registers, which
``spine`` checks), the held load after ECO 2, the kept BIST_STATUS after
``rst_n``, and the refusal reported for a START that ``rst_n`` cut in its
first two cycles.

Assertions in the RTL
---------------------

Assertions in the RTL check, on every MMA of every run, that its first
phase-1 beat reaches the southern partitions within 9 cycles of acceptance,
and that each partition writes word 0 of every sub-block six cycles after
its phase-1 beat. Together they keep the first accumulator write within 16
cycles.

Others check the rule of the implementation plan's section Clock gating and
memory enables in the partition, which no port shows: each stage gate and
the drain gate of ``mxu_partition`` is enabled outside reset exactly in its
busy cycles, every gate is open in the cycle after ``rst_n`` is sampled
low, old words are read exactly for accumulating sub-blocks, the BIST
controls are low in the partition's reset, each lane gate of ``mxu_lane``
opens only for its own load and in reset, and each accumulator macro is
enabled only for a read or write asked at its wrapper's pins. Synthesis
drops the assertions, and the synthesized partition netlist is the same as
release 1.5's byte for byte.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, with its default seed. ``make mutant-seeds`` draws again with
seeds 2, 3 and 4 at ``mxu_partition``, ``mxu_top``, ``mxu_top_eco1`` and
``mxu_top_1ghz_eco2`` (the grade's partition and top share RTL with the
first and third), outside CI and ``make signoff``, and tabulates every
draw. The draw follows each expression's own text, so the top levels mostly
draw the same mutants under the same numbers.

Most mutants that survive in the partition's units change only when a
clock gate opens or when an accumulator macro is enabled. The extra loads
or reads are never used, so no test at the ports can see them. The
implementation plan states the rule that they break (section Clock gating
and memory enables in the partition), and the assertions of Assertions in
the RTL check it in every run. Sign-off's mutant check builds the bench on
the mutated netlist, which has no assertions, so such a catch does not
count in its figure. ``scripts/mutant_replay.py NAME --level LEVEL`` shows
it instead: it copies the level's RTL, applies the named mutant as a change
of one line, runs the level's runs (or those given by ``--run``) in the
simulator until one fails, and reports caught (exit 0) only for a failed
assertion in the mutated instance, or a bench failure where the change
reaches every instance. It reports not caught (exit 1) when every run
passes, as it does on the unmutated RTL at all six levels, and gives no
answer (exit 2) when the bench does not build or start or a run times out.

The table gives, for each level and draw, the mutants drawn, those caught
by sign-off's runs, those that sign-off proved equivalent or set aside by
its rules (and redrew), and the survivors. Each survivor is then caught by
an assertion (replay), proved by a job of the project, or listed with its
argument, as the tables after it say. The default draws come from the
sign-off runs of run record Sign-off of the BIST handshake repair, and the others from
``make mutant-seeds`` on the same sources.

.. list-table:: Mutant draws of the BIST handshake repair's sign-off
   :header-rows: 1

   * - Level
     - Seed
     - Caught by sign-off, all and control
     - Proved or set aside by sign-off
     - Survivors
     - Caught by an assertion
     - Proved by a job
     - Listed
     - Sign-off's bar
   * - ``mxu_partition``
     - 1 (default)
     - 29 of 30, 16 of 20
     - 2
     - 25, 93, 99, 100, 103
     - 25, 93, 99, 103
     - -
     - 100
     - pass/pass
   * - ``mxu_partition``
     - 2
     - 29 of 30, 17 of 20
     - 6
     - 30, 92, 100, 111
     - 30, 92, 100, 111
     - -
     - -
     - pass/pass
   * - ``mxu_partition``
     - 3
     - 30 of 30, 14 of 20
     - 1
     - 90, 97, 99, 100, 102, 103
     - 90, 97, 99, 100, 102, 103
     - -
     - -
     - pass/pass
   * - ``mxu_partition``
     - 4
     - 30 of 30, 16 of 20
     - 2
     - 95, 100, 105, 108
     - 100, 105, 108
     - -
     - 95
     - pass/pass
   * - ``mxu_top``
     - 1 (default)
     - 29 of 30, 19 of 20
     - 2
     - 6, 93
     - 6, 93
     - -
     - -
     - pass/pass
   * - ``mxu_top``
     - 2
     - 27 of 30, 18 of 20
     - 4
     - 0, 10, 18, 96, 109
     - 18, 96, 109
     - -
     - 0, 10
     - pass/pass
   * - ``mxu_top``
     - 3
     - 29 of 30, 19 of 20
     - 0
     - 8, 90
     - 90
     - 8
     - -
     - pass/pass
   * - ``mxu_top``
     - 4
     - 26 of 30, 16 of 20
     - 0
     - 3, 12, 25, 26, 93, 99, 105, 107
     - 25, 99, 105
     - 26, 107
     - 3, 12, 93
     - pass/pass
   * - ``mxu_top_eco1``
     - 1 (default)
     - 29 of 30, 19 of 20
     - 2
     - 6, 93
     - 6, 93
     - -
     - -
     - pass/pass
   * - ``mxu_top_eco1``
     - 2
     - 27 of 30, 19 of 20
     - 4
     - 0, 9, 18, 96
     - 18, 96
     - -
     - 0, 9
     - pass/pass
   * - ``mxu_top_eco1``
     - 3
     - 28 of 30, 19 of 20
     - 0
     - 3, 8, 90
     - 90
     - 8
     - 3
     - pass/pass
   * - ``mxu_top_eco1``
     - 4
     - 26 of 30, 16 of 20
     - 0
     - 3, 12, 25, 26, 94, 100, 106, 108
     - 25, 100, 106
     - 26, 108
     - 3, 12, 94
     - pass/pass
   * - ``mxu_partition_1ghz``
     - 1 (default)
     - 29 of 30, 16 of 20
     - 2
     - 25, 93, 99, 100, 103
     - 25, 93, 99, 103
     - -
     - 100
     - pass/pass
   * - ``mxu_top_1ghz``
     - 1 (default)
     - 29 of 30, 19 of 20
     - 2
     - 6, 93
     - 6, 93
     - -
     - -
     - pass/pass
   * - ``mxu_top_1ghz_eco2``
     - 1 (default)
     - 29 of 30, 19 of 20
     - 2
     - 6, 94
     - 6, 94
     - -
     - -
     - pass/pass
   * - ``mxu_top_1ghz_eco2``
     - 2
     - 27 of 30, 19 of 20
     - 4
     - 0, 9, 18, 96
     - 18, 96
     - -
     - 0, 9
     - pass/pass
   * - ``mxu_top_1ghz_eco2``
     - 3
     - 28 of 30, 19 of 20
     - 0
     - 3, 8, 90
     - 90
     - 8
     - 3
     - pass/pass
   * - ``mxu_top_1ghz_eco2``
     - 4
     - 25 of 30, 16 of 20
     - 0
     - 3, 12, 14, 25, 26, 94, 100, 106, 108
     - 25, 100, 106
     - 26, 108
     - 3, 12, 14, 94
     - fail/pass

Over the 18 draws, 78 mutants survive sign-off's runs: 48 are caught by an
assertion, 9 are proved by a job of ``make mutant-proofs`` (three mutants,
each at three levels), and 21 are listed (nine mutants: partition 100,
partition seed 4 number 95, and seven in the spine, given in Survivors in
the spine's units). The draw with seed 4 at ``mxu_top_1ghz_eco2`` catches 25
of 30 mutants, below sign-off's bar of 85%, because of the survivors 3 and
14 that the BIST handshake repair's new terms bring. Every other draw, and
every default draw that sign-off judges, meets the bars.

Survivors in the partition's units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ``gates`` runs five passes from zero, 5,906 cycles and about 0.1 s
in the bench. In the first four, one four-element group is repeated through
both banks.

- zero A elements against E5M2 elements of 2^15 in B, and then the
  reverse, with the nonzero products 29 binades below. A zero product that
  set the octet's alignment would shift the small products out of the
  window.
- E4M3 and MXINT8 elements with the bit pattern of an E5M2 infinity (0x7c
  and 0xfc) in every position. A decoder that read either format as E5M2
  would make an infinity.
- one nonzero E4M3 product per octet with scales of 2^-126: -1.5, then +1,
  whose sum the adder flushes to -0, then six negative octets that the
  converter flushes to -0. The drained value must be -0.

Each pass was seen to fail under a mutant: the first under partition seed 3
number 12, the second under a replay with the same fault on B's zero flag
(``lane_zero_b``), the E4M3 pass under seed 4 number 24, the MXINT8 pass
under a replay that reads MXINT8 as E5M2 for infinity
(``decode_int8_infinity``), and the last under seed 4 number 16. With
``gates`` in the ``special`` run, sign-off's draws with seeds 3 and 4 at
``mxu_partition`` count numbers 12, 24 and 16 as caught.

.. list-table:: New assertions and the mutant that made each fail
   :header-rows: 1

   * - Unit
     - Checks
     - Seen to fail under
   * - ``mxu_partition``
     - each stage gate (convert, add, write) and the drain gate is enabled outside reset exactly in its busy cycles
     - partition 25, top 6, partition 93, partition 99
   * - ``mxu_partition``
     - every gate is open in the cycle after ``rst_n`` is sampled low
     - top 93, top seed 2 number 96
   * - ``mxu_partition``
     - the old words are read exactly for accumulating sub-blocks
     - partition seed 3 number 100
   * - ``mxu_partition``
     - ``bist_enable``, ``bist_write`` and ``bist_read`` are low in the cycle after ``rst_n`` is sampled low
     - a replay with the spine's copy of ``bist_enable`` set in reset (no drawn mutant)
   * - ``mxu_lane``
     - each lane gate opens for its own load and in reset, and at no other edge
     - partition seed 2 number 92
   * - ``mxu_accumulator_memory``
     - the macro's read and write enables follow the wrapper's reads, writes and in-range BIST accesses, and are low in shift
     - top seed 2 number 18

.. list-table:: Survivors in the partition's units
   :header-rows: 1

   * - Levels, seed, number
     - Mutant
     - Answer
   * - Partition 25 (also 1 GHz)
     - convert gate enabled by ``stage_valid[3]`` stuck at 1
     - convert gate assertion (replay ``convert_gate``)
   * - Partition 93
     - ``!reset_n`` stuck at 1 in the write gate's enable
     - write gate assertion (``write_gate``)
   * - Partition 99
     - drain read register loads 1 out of reset
     - drain gate assertion (``drain_read_input``)
   * - Partition 100
     - BIST enable register without its reset
     - argument below, proof open
   * - Partition 103
     - drain read register held at 1
     - drain gate assertion (``drain_read_held``)
   * - Top 6, ECO 1 6, ECO 2 6; top, ECO 1 and ECO 2 seed 3 number 90
     - add gate of ``u_partition_se`` always enabled
     - add gate assertion (``add_gate``, at the top, ECO 1 and ECO 2 levels)
   * - Top 93, ECO 2 94
     - reset register of ``u_partition_ne`` held at 1
     - open gates in reset (``partition_reset``, at all three top levels)
   * - Partition seed 2, 30
     - ``!reset_n`` inverted in the drain gate's enable
     - open gates in reset (``drain_gate_reset``)
   * - Partition seed 2, 92; top seed 2, 109
     - ``reset_n`` stuck at 1 in a lane's phase-0 gate
     - lane gate assertion (``lane_phase0_reset``, ``lane_phase0_reset_ne0``)
   * - Partition seed 2, 100
     - ``stage_valid[6]`` stuck at 1 in ``write_load``
     - write gate assertion (``write_load_last``)
   * - Partition seed 2, 111
     - ``!reset_n`` stuck at 1 in a lane's phase-1 gate
     - lane gate assertion (``lane_phase1_reset``)
   * - Top, ECO 1 and ECO 2 seed 2, 18
     - macro read of ``u_partition_nw.u_accumulator0`` always on in BIST
     - macro enable assertion in ``bist`` (``bist_macro_read``)
   * - Top, ECO 1 and ECO 2 seed 2, 96
     - ``!reset_n`` stuck at 0 in the convert gate of ``u_partition_ne``
     - open gates in reset (``convert_gate_reset``)
   * - Partition seed 3, 12
     - ``a_zero`` stuck at 0 in one lane's ``product_nonzero``
     - test ``gates``, caught by sign-off's rerun
   * - Partition seed 3, 90
     - drain read register loads 1 in reset
     - drain gate assertion (``drain_read_reset_value``)
   * - Partition seed 3, 97
     - ``drain_pending`` held at 1
     - drain gate assertion (``drain_pending_held``)
   * - Partition seed 3, 99
     - ``stage_valid[5]`` stuck at 1 in ``write_load``
     - write gate assertion (``write_load_first``)
   * - Partition seed 3, 100
     - ``stage_zero[2]`` stuck at 0 in ``pass_read``
     - pass read assertion (``pass_read_zero``)
   * - Partition seed 3, 102
     - ``bist_in_range`` inverted in ``u_accumulator1``
     - macro enable assertion in ``bist`` (``bist_range_inverted``)
   * - Partition seed 3, 103
     - as partition 93
     - write gate assertion (``write_gate``)
   * - Partition seed 4, 16
     - ``c_sign`` stuck at 0 in the zero sign of word 0's adder
     - test ``gates``, caught by sign-off's rerun
   * - Partition seed 4, 24
     - decoder takes the E5M2 infinity for every format
     - test ``gates``, caught by sign-off's rerun
   * - Partition seed 4, 95
     - ``stage_valid`` without its reset
     - argument below, proof open
   * - Partition seed 4, 100
     - ``reset_n`` stuck at 1 in the write gate's ``!reset_n``
     - open gates in reset (``write_gate_reset_off``)
   * - Partition seed 4, 105
     - drain gate always enabled
     - drain gate assertion (``drain_gate_held``)
   * - Partition seed 4, 108
     - macro read enable of ``u_accumulator0`` always on
     - macro enable assertion (``macro_read_held``)
   * - Top, ECO 1 and ECO 2 seed 4, 25
     - ``!reset_n`` inverted in the convert gate of ``u_partition_ne``
     - open gates in reset (``convert_gate_reset_inverted``)
   * - Top seed 4, 99; ECO 1 and ECO 2 seed 4, 100
     - ``write_load`` of ``u_partition_sw`` held at 1
     - write gate assertion (``write_load_held``)
   * - Top seed 4, 105; ECO 1 and ECO 2 seed 4, 106
     - ``convert_load`` of ``u_partition_se`` held at 1
     - convert gate assertion (``convert_load_held``)

Two mutants are left with an argument.

Partition 100, the BIST enable register without its reset. In the original
the register is cleared at each edge of the partition's reset, and in the
mutant it takes ``bist_enable`` there. The spine clears its copies of
``bist_enable``, ``bist_write`` and ``bist_read`` while the core reset or
the partition's reset register is low, so the input is already low and the
register holds the same value in every cycle. The new assertion
on the BIST controls checks that premise in every run.

Partition seed 4, 95, ``stage_valid`` without its reset. In a reset the
mutant's pipeline keeps its sub-blocks, but the write enable, the pass read
and the drain read are reset, and every gate is open, so nothing that
``stage_valid`` steers reaches a pin. No beat is taken while the reset is
held, so the pipeline is empty after six cycles, and a reset lasts at least
36 cycles. A reset shorter than six cycles would let a sub-block of the
pass in flight write after it, which the reset rule does not allow.

Neither of the two is proved. ``tools/mutant_proofs/after_reset.sh`` runs
the equivalence checker on a mutant given as a line change, after ``rst_n``
has been held for 36 cycles, like ``tools/mutant_proof.sh``. With
``RULES=1`` both designs sit behind ``tools/mutant_proofs/partition_rules.sv``,
which stretches every later reset to 36 cycles and holds the BIST controls
low in the cycle after a sampled reset, as the spine does.

.. list-table:: Proof attempts
   :header-rows: 1

   * - Mutant
     - Job
     - Result
   * - Partition seed 4, 95
     - partition alone, free ``rst_n`` after the reset
     - not equivalent in 22 s, at ``u_accumulator1``'s write enable, through a reset pulse shorter than the rule allows
   * - Partition seed 4, 95
     - ``rst_n`` held high after the reset
     - refused by the checker (a reset input cannot also be held)
   * - Partition seed 4, 95
     - ``RULES=1``
     - no answer after 564 s of 600
   * - Partition 100
     - ``RULES=1``
     - no answer after 570 s of 600
   * - Partition seed 4, 95
     - ``RULES=1``, registers kept in the mutant's synthesis
     - no answer after 1,403 s of 1,500
   * - Partition 100
     - ``RULES=1``, registers kept in the mutant's synthesis
     - no answer after 1,412 s of 1,500

The same ``RULES=1`` job on the drain read mutant (partition 99) found a
difference at ``u_accumulator0``'s read enable in 55 s, so the wrapper does
not hide a real change.


Survivors in the spine's units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors outside the partition's units come from the draws with seeds
2 to 4 at the three top levels. Three mutants are proved to change nothing
that the ports can show, and six are argued. The draws of release 1.6 also
left three mutants that the test ``spine`` now catches, which the present
draws do not take (see below).

.. list-table::
   :header-rows: 1

   * - Seed, number
     - Mutant
     - Verdict
   * - 3, 8 (all three levels)
     - ``bist_addr`` loses its reset (``mxu_bist_controller.sv`` line 74).
     - Proved at the controller's ports with ``tests/proofs/spine/bist_address_reset.sby``. Every other output is equal, and ``bist_addr`` is equal whenever ``bist_read`` or ``bist_write`` is high. Every memory wrapper uses the address only with one of them, so no memory sees the difference.
   * - 4, 107 (``mxu_top``), 108 (ECO levels)
     - The MARCH case match stuck at 1 in the logic of ``bist_write`` (``mxu_bist_controller.sv`` line 114).
     - Proved at the controller's ports with ``bist_write_case.sby``. ``bist_write`` differs outside a session and, in the first cycle of the first session after a core reset, as a write of 0 to address 0 with ``bist_clear`` high. March C- writes 0 to address 0 in the next cycle and reads nothing in between, so the memories end the cycle as they would have.
   * - 4, 26 (all three)
     - ``entry_valid`` of the sequencer loses its reset (``mxu_sequencer.sv`` line 137).
     - Proved at the sequencer's ports with ``sequencer_entry_reset.sby``, for a reset of at least 3 cycles (the pins give at least 36) and no micro-op taken after the first edge of it, since the micro-op port is reset by the same ``rst_n``. Out of reset, every control output is equal, and the fetch fields are equal whenever ``fetch_valid`` is high. The cofetch arbiter, the broadcast and the load port use the fetch fields only with ``fetch_valid``.
   * - 4, 3 (all three); 3, 3 (ECO levels)
     - The APB side's abort check shortened: ``check_count`` is not loaded when the core reset arrives (seed 4, the acknowledge's case match inverted in its logic), or skips a count (seed 3, bit 0 of the decrement inverted) (``mxu_apb_registers.sv`` lines 159 and 170).
     - Argued. The check then declares the abort one or two ``pclk`` cycles sooner. The core domain enters reset within three ``clk`` cycles of the pin and the APB side sees it two ``pclk`` cycles later, so the acknowledge of a session that had ended is through its synchronizer by the first cycle of the check. The other cycles are margin for a synchronizer stage that resolves late, which the simulator never models. Sign-off's runs, the reset sweep's session-end part among them, pass under both, and no run within the guide's clock periods can tell them apart.
   * - 4, 12 (all three)
     - The BIST compare of one word group of ``u_bank_a1`` never reports a mismatch (``mxu_bank_memory.sv`` line 67).
     - Argued. Without a defect in that group, every read during a session returns the expected data and nothing changes. The memory models inject only a stuck-at-1 on bit 0 of word 5, which lies in group 0, so no run can reach the group. A test would need a model fault on another bit.
   * - 4, 93 (``mxu_top``), 94 (ECO levels)
     - ``bist_write`` stuck at 1 in ``bist_access`` of ``u_bank_a0`` (``mxu_bank_memory.sv`` line 34).
     - Argued. The macro is also enabled, as a read, in session cycles without a BIST operation. Writes and the compare are unchanged, because the compare takes the read data only in the cycle after a real BIST read, which overwrites the extra read's data. After the session the broadcast takes bank data only in the cycle after a fetch read. Only the macro's read pins change.
   * - 2, 0 (all three)
     - ``test_mode`` stuck at 0 in the ``!test_mode`` of the second stage's term of ``u_core_reset_apb_sync`` (``mxu_reset_sync.sv`` line 25).
     - Argued. The term then passes stage 2 whatever ``test_mode`` is, which differs only with ``test_mode`` high. The bench holds it low, as the Test ports section requires, and the scan shift simulation covers that mode.
   * - 2, 10 (``mxu_top``), 9 (ECO levels)
     - ``!core_rst_n`` stuck at 0 in the clear of the channel register of ``bist_clear`` (``mxu_top.sv``).
     - Argued. The register is then cleared by the partition's reset register alone, one edge after the core reset. Only in the first cycle of a core reset that meets the first March cycle of a session does the partition see one more ``bist_clear``, which clears fail bits that the aborted session never reports, and the next session clears them again.
   * - 4, 14 (``mxu_top_1ghz_eco2``)
     - ``test_mode`` stuck at 1 in the pin's term of ``u_core_reset_sync`` (``mxu_reset_sync.sv`` line 24).
     - Argued, found at the ports only where no enable synchronizer hides it. The core domain leaves reset as ``rst_n`` rises instead of at the third edge. After ECO 2 both ports open only after their enable synchronizers, which restart at the early release, so the first load and micro-op come at edge 4 after the rise, which the guide allows. The port checker sees the early release at the other levels (replay ``core_reset_early_release``, which changes every synchronizer), and the reset sweep's check that nothing is taken before edge 4 was added for it but does not see it here.

The test ``spine`` reads STATUS and ERROR at fixed ``pclk`` edges around
resets of an idle unit, by the bounds that the interface guide gives in
section APB registers:

- four APB resets alone with ERROR.BAD_UOP set: STATUS 0x2 and ERROR 0x1 at
  edges 8 and 11 after ``presetn`` rises, in both orders;
- twelve core resets 5.1 ns apart after a bad micro-op, across two rounds of
  the status crossing: STATUS 0x1 at edge 6 and ERROR 0 at edge 9 after
  ``rst_n`` falls, STATUS 0x2 at edge 12 and ERROR 0 at edge 15 after it
  rises;
- four core resets just after the next MMA is taken during a pass, with
  STATUS 0x2 at edge 12 after the rise;
- two DRAINs whose last beat is held for 150 cycles with the next DRAIN of
  the tile offered.

In RTL simulation STATUS shows the core domain's state from edge 9 after a
core reset and from edge 6 after an APB reset, and the reset state by
edge 4 after ``rst_n`` falls. The bounds leave at least one edge for each
synchronizer's first stage. The test adds about 20 us of simulation and
0.15 to 0.3 s to its run. It runs after ``apb`` at every level.

Each new check was seen to fail under a survivor of release 1.6's draws:
the reads after ``presetn`` under seed 2 number 19 (``request_toggle``
without its reset; STATUS 0x0 at edge 8, ERROR 0x0 at edge 8), the reads in
a core reset under seed 3 number 21 (``core_reset_apb_n`` stuck at 1 in
``apb_cross_reset_n``; STATUS 0x3 at edge 6, ERROR 0x1 at edge 9), and the
held last beat under seed 3 number 101 at ``mxu_top`` (``drain_last_taken``
set whether or not the beat is taken). The check at edge 8 after a core reset failed on the
unmutated RTL (STATUS 0x0), which is why that bound is 12. The reads at edge
12 after a core reset and the check that a read starts at its edge were not
seen to fail. Each proof was also run with a property that is too strong
(``bist_addr`` equal at all times, ``bist_write`` equal in the first cycle of
a session, the fetch fields equal while ``fetch_valid`` is low), and with
the micro-op port's reset assumption removed, and each of these failed
within a second.

The proofs run on SBY with ``abc pdr``. Each builds the mutant from the RTL
with Yosys's ``mutate`` on a cell that Yosys names during elaboration, and
checks first that the cell is the one meant, so that a change of the RTL or
of Yosys stops the job instead of proving another mutant.

Weak points of these answers:

- Release 1.6's seed 3 mutant 21 shows only when a core reset meets the
  crossing with no request in flight. One or two of the twelve resets catch it in the seeds tried
  (1, 2 and 5).
- Mutant 26's proof covers the sequencer alone. That the fetch fields are
  read only with ``fetch_valid``, and that the micro-op port takes nothing
  after the first edge of a reset, was read from the RTL.
- Mutants 8 and 107 are proved at the controller's ports. What the memories
  do with the remaining difference is argued.
- The resets in ``spine`` are held just long enough for the reads in them,
  about 100 ns. The minimum of 40 ns is not used there.

ECO 1 bench
-----------

The ECO'd top is verified by the same bench with the patch
``eco/eco1/tb.patch`` applied, which make applies to a copy under the build
folder (``make eco1-sources``). The patch was written from the interface
guide's ECO 1 behaviour, without the RTL patch. It adds the tests below and
the file ``tb/mxu_tb_eco1_hazards.svh`` of the copy. Each old test still
runs first in its run with its own seed.

.. list-table:: Runs of the ECO 1 bench
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``, ``random`` (two seeds), ``bist_fault`` (three faults)
     - As for the release 1.2 top.
   * - ``+test=special,ordering,gates``
     - The three tests of the release 1.2 top in one run.
   * - ``+test=apb,bist,spine``
     - The release 1.2 ``apb``, ``bist`` and ``spine`` tests in one run, with ``pclk`` at 10 ns.
   * - ``+test=reset_core,port_reset,port_reset_sweep,reset_sweep +seed=3 +sweep_part=bist``
     - ``reset_core``; then ``rst_n`` alone at the minimum length in an element burst, in a run of scale beats into one slot, beside a pass, in a DRAIN at full rate and in a DRAIN with its buffer full, each followed by a load and a DRAIN offered in the first cycle after the pin rises; ``presetn`` alone in a 128-beat burst and in a DRAIN, both of which must still take 128 cycles, with a load, a DRAIN and an APB read offered in the first cycle after it rises (``port_reset``). ``port_reset_sweep``: ``rst_n`` alone at 40 ns, falling at each of the first 16 cycles of an element burst beside a pass, the first 20 cycles of a run of scale beats and the first 16 beats of a full-rate DRAIN, at five phases of ``clk``; a load and a DRAIN are offered in the first cycle after each, the first load must be taken by edge 7, and the load is checked through a pass. Then the reset sweep over the BIST handshake.
   * - ``+test=reset_apb,port_bist,bist_stream,reset_sweep +seed=4 +sweep_part=control``
     - ``reset_apb``; then a BIST start during 32 scale beats back to back, with an element beat waiting for a running pass's bank, during a full-rate element stream, with the last beats of a tile in the drain buffer, and during a DRAIN with ``drain_ready`` toggling (``port_bist``). ``bist_stream``: START at four phases of a stream of 256 element beats into banks that no MMA reads; the session must run, and the beats taken before and after it are checked through two passes. Then the reset sweep over the CONTROL enables.
   * - ``+test=load_port,drain_port,ready_rise,drain_flow,drain_start +seed=5``
     - ``FIGURE load_element_cycles``, ``load_pass_cycles`` and ``drain_tile_cycles`` (each fails above its goal); idle ``load_ready`` and transfers in the first cycle of an offer; element beats that wait for a pass with unmapped and scale beats behind them; beats to the first-fetched words and scales of the next pass taken 3, 2 and 1 edges before and at the edge at which that MMA is taken; a load and an MMA taken at one edge on every bank and slot relation; scale beats back to back during a pass and into slots that the running or a waiting MMA reads; ``drain_ready`` low for 40 to 200 cycles with the buffer full, toggling each cycle and in random runs, and the last beat of a DRAIN held back (``load_port``, ``drain_port``). ``ready_rise``: scale beats on an idle unit taken exactly 2, 9, 9, 9, then 1, 8, 1, 1 and 7 cycles apart with element beats between them, and beside a pass 2, then 16 or 17 cycles apart; the beat behind an element beat or a K-block 1 scale beat that waits for a pass taken exactly 21 cycles before the first beat of a DRAIN of the pass's tile; a K-block 0 scale beat that waits in mid-pass released before the pass's last fetch. ``drain_flow``: ``drain_valid`` stays high from a DRAIN's first beat to its last with ``drain_ready`` low for 1 to 12 cycles at each phase, low for 40 cycles after 1 to 12 beats, and in random runs. ``drain_start``: the first beat of a DRAIN of a tile with no pass in flight, on an idle unit and beside a pass on the other tile, exactly 11 cycles after its transfer.
   * - ``+test=phases,reset_sweep +sweep_part=status``
     - Every crossing at every phase of ``clk``, then the reset sweep over the status crossing.

In every run the bench also checks ``load_ready`` after each transfer
against the guide's table, high on an idle port, and low (with
``uop_ready``) while the core domain is in reset. Three checks of the
release 1.2 bench changed with ECO 1, because the new rates made them wrong:
the load port's check that no transfer comes in the first cycle of an offer
is gone (the micro-op port's stays); a micro-op and a load taken at one
edge reach the model micro-op first, as the Ordering section says; and a
core reset forgets the unit's state only after the transfers of the edge
before it, which a drain at full rate meets at almost every edge (the flaw
was in release 1.2 too).

On the patched RTL the figures are 128, 136 and 128 cycles against goals
of 128, 160 and 128, and ``pass_cycles`` is 1,024. Sign-off's gate-level
simulation runs the same twelve runs on the patched synthesized netlist and
on the ECO'd routed netlist, each from three random start states and from
all ones. Each check of ECO 1 was seen to fail once: on the release 1.2 RTL
(idle ready, first-cycle transfers, the three figures at 382, 394 and 252
cycles), under a mutant, or on a copy of the patched RTL with one fault:
``load_ready`` rising a cycle late after a waiting beat (``ready_rise``:
10 cycles instead of 9, 20 instead of 21), a K-block 0 scale beat held for
the whole pass (``ready_rise``), a drain buffer of 7 entries
(``drain_flow``: ``drain_valid`` low after beat 33), no settle cycles
before the BIST check (``bist_stream``: BIST_STATUS 0x0A), and a load port
opening 4 edges late after a reset (``port_reset_sweep``: no load by edge 7
at any of 52 steps). On the release 1.2 RTL the idle ``load_ready`` check
fails first in each new test.

``drain_start`` was first written against the interface guide's figure of
23 cycles to the first beat of a DRAIN of a tile with no pass in flight,
and failed on the patched RTL with 11 cycles in all four cases. The guide's
23 cycles had been read from ``drain_port``, whose DRAIN is accepted a few
cycles after the last fetch of its tile's pass and so waits for the
14-cycle tail, and did not agree with the guide's own rule of 9 cycles from
the start of reading to the first beat. The guide now gives 2 cycles to the
start of reading and 11 to the first beat for a tile with no pass in
flight, and ``drain_start`` checks 11.

Hazards of ECO 1 that stay without a test:

- The exact cycle at which a K-block 0 scale beat that waits in mid-pass
  is released. The guide gives no cycle at which a pass stops reading
  K-block 0, so only the bound before the last fetch is checked.
- The bound of nine beats held or in flight after ``drain_ready`` falls. A
  larger buffer looks the same at the ports, so only the flow without gaps
  is checked. The 14 cycles from the last fetch to the start of reading and
  the 9 cycles to the first beat are seen only as their sum.
- The micro-op port's use of the load pins for a beat to an idle bank. The
  beat is written in the next cycle, before any fetch, and the guide gives
  no acceptance cycle for the MMA, so a fault there cannot reach a port.
- The refusal of a BIST start that finds the last element beat of a stream
  in the load port register on an idle unit. The settle cycles make it
  unreachable, and ``bist_stream`` checks that the session runs instead.
- On the patched RTL the guide gives no edge at which the load port opens
  after ``rst_n`` rises. ``port_reset_sweep`` takes ECO 2's bound of edge 7
  for both levels. The first load was taken at edge 4 on the patched RTL
  and at edge 6 with ECO 2, in every step.
- Beside a pass, ``ready_rise`` accepts 16 or 17 cycles between waiting
  scale beats, because the guide's 16 cycles hold only to within the fetch
  phase, so a rise one cycle late there passes. The 21 cycles of a waiting
  beat take the DRAIN's first beat as the reference, so a fault that moves
  the release and the start of reading by the same amount is not seen.

1 GHz speed grade
-----------------

The grade's levels run the benches of the levels that they derive from:
``mxu_partition_1ghz`` the partition's bench, through the top as for
``mxu_partition``, and ``mxu_top_1ghz`` the ECO 1 bench. Each design file
gives ``clk`` at 1.0 ns, and the bench takes its period from there, so
every run, the gate-level simulations and the figures run at 1 GHz. The
runs with crossing tests take ``+pclk_half_ns=5.191`` (see Clock phases).
``pass_cycles`` stays 1,024 and ECO 1's three figures 128, 136 and 128
cycles. A BIST session takes 2,650 cycles at 10 ns, four more than at
900 MHz: its 2,582 core-domain cycles stay, and its crossings and the
registered status take the same number of ``pclk`` periods, which hold more
``clk`` cycles at 1.0 ns. The RTL is that of release 1.3, so sign-off's
mutants and coverage give the same figures as on the 900 MHz levels.

The project's checks run on the grade's routed flat netlist (``make
checks-1ghz``): the scan shift, reset, BIST and shift-inert benches in
``tests/`` take the grade's period (``CLK_PERIOD_NS``, 1.111 ns unless
given), and flat timing, the clock report and the crosstalk bound read the
grade's constraints. Runs and figures are in the run record of the grade.

The synchronizers' MTBF at 1.0 ns is not computed, since the kit gives no
resolution time constant for its flops.

ECO 2 bench
-----------

``mxu_top_1ghz_eco2`` runs the bench with ECO 1's patch and then ECO 2's
own (``eco/eco2/tb.patch``), on the doubly patched RTL. Its run
``+test=control,load_enable,load_enable_bist,load_enable_reset,phases,reset_sweep``
gives ``pclk`` a period of 10.37 ns (``+pclk_half_ns=5.185``), so that the
APB writes fall at every phase of ``clk`` (33 timed writes from 0.01 to 0.99
of a period after an edge), drives both resets for 40 ns, and ends with the
phase test and the reset sweep over both CONTROL enables. The reset sweep
over the status crossing joins ``+test=reset_apb,port_bist,bist_stream`` at
10.38 ns.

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

Gaps of ECO 2:

- The simulation has no metastability, so at every phase the port closes
  and opens at edge 3; the later edge that the guide's bounds allow is never
  produced. The guide's bound of edge 5 does not see a synchronizer one
  stage slower, which ``phases`` sees with its bound of edge 4.
- With ``pclk`` near 10 ns and writes at least two ``pclk`` periods apart,
  LOAD_ENABLE's crossing and a BIST start's cannot overlap, so the tests
  take both orders instead.
- The check that ``load_ready`` does not move at edges 1 and 2 after a
  write follows from the two-flop synchronizer and the registered ready,
  not from a figure of the guide.

The gate-level change itself is checked by the patch script's compare with
the synthesized netlist of the doubly patched RTL, by sign-off's
equivalence and RTL checks and gate-level runs on the ECO'd layout, and by
the project's checks on its flat netlist (``make checks-eco2``).

Changes in release 1.6
----------------------

The bench of release 1.6 adds the include files ``tb/mxu_tb_phases.svh``,
``mxu_tb_reset_sweep.svh``, ``mxu_tb_mutants.svh`` and ``mxu_tb_spine.svh``,
included in ``mxu_tb``, and ECO 1's patch adds
``mxu_tb_eco1_hazards.svh``. No check was removed or made weaker. These
existing parts changed, each for the reason given:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``+pclk_half_ns=`` moved from ECO 2's patch into the bench, and the run list with its reset between tests (``run_list``, ``restart_unit``) from ECO 1's
     - Every level now runs crossing tests at another ``pclk`` period and several tests in a run. Both patches were made again on the new bench, with the same content less the moved parts, and apply as before.
   * - The APB read data is sampled ``pclk_half_ns - 1`` ns after the access phase starts, and three timed starts in ``bist``, ``reset_core`` and ``reset_apb`` count three half periods of ``pclk`` instead of 15 ns
     - The fixed times assumed a 10 ns ``pclk``. At 10 ns they are unchanged.
   * - The interface guide's section APB registers gives bounds in ``pclk`` edges on STATUS and ERROR around each reset, where it said that no bound was specified yet
     - A mutant of the status crossing's reset (seed 2, 19) and one of its APB-side reset (seed 3, 21) only slow or hide these reads, so the bound is stated first and ``spine`` checks it. In RTL simulation STATUS shows the core domain's state from edge 9 after a core reset and from edge 6 after an APB reset, and the reset state from edge 4 after ``rst_n`` falls, so each bound leaves at least one edge for every synchronizer's first stage.
   * - The interface guide's section Rates gives 2 cycles from a DRAIN's transfer to the start of reading, and 11 to its first beat, for a tile with no pass in flight, where it gave 23 to the first beat
     - ``drain_start`` showed that 23 cycles hold only for a DRAIN that follows its tile's last fetch (see ECO 1 bench).
   * - The implementation plan gains the section Clock gating and memory enables in the partition
     - The partition's survivors break this rule and nothing else, and RTL assertions check it.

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
- ``fail()`` raises an error, which stops the simulator, so only the first
  failure of a run is shown, and after the first drain mismatch the beat
  check stops advancing.
- The first-write limit of 16 cycles is seen only by the RTL assertions,
  not at the ports.
- The micro-op port takes at most one transfer every third cycle, in
  release 1.2 and after both ECOs, because ``uop_ready`` is decided from the
  registered offer. The ``phases`` check that UOP_ENABLE closes therefore
  rarely meets a transfer at the last edge at 1 GHz; a slower synchronizer
  was caught there by the check that it opens.
- The guide gives no bound on the BIST start's crossing beyond the limit of
  20,000 cycles on a session, so a few more ``pclk`` cycles in the
  handshake would go unnoticed.
- ``last_clk_edge`` and ``last_pclk_edge`` of the bench keep their first
  value in the simulator, so ``set_core_reset`` and ``set_apb_reset`` wait
  a fixed 0.5 ns and do not keep pin changes clear of the clock edges. The
  reset sweep places its falls with its own edge times.
- The model forgets the expected drain beats at a core reset before it
  retires the beat taken at the edge just before the fall, so a fall in
  the high phase of ``clk`` during a drain would give a false failure. The
  reset sweep keeps its falls in the low phase.
- Not covered by the reset sweep: how long ``uop_ready`` stays low after
  ``presetn`` (the guide says only a few cycles). The resets in ``spine``
  last about 100 ns, not 40.
- No run completes a START at the very ``pclk`` edge at which the APB
  side's copy of the core reset first reads low, so its abort of such a
  START at once is not covered.
- The sessions of the reset sweep's session-end part find no fault, so a
  design that reported DONE but lost BIST_RESULT would pass it. The bench
  injects a memory fault only through ``+memory_fault``, which that run
  does not give. Its START is placed in thirds of the ``clk`` period, and
  finer phases against ``pclk`` come only from the one-edge steps.
- The release 1.2 bench never offered a load and an MMA that reads its
  target in the same cycle. The ECO 1 bench does (``test=load_port``).
- In the 30 ns between one end of a crossing entering reset and the other,
  STATUS, ERROR or a captured BIST result can show a changing value for one
  ``pclk`` cycle before that end is cleared too.
- The sticky fail and compare registers of the spine memory wrappers have
  no reset. They are unknown until the first session clears them and are
  read only at the end of a session.
- ``LANE_ELEMENTS`` of 2 is not built.
