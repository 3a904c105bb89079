Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case worked through the plan, with the fix that the plan or the
specification took and the test or run that covers it. A second set of cases
(S1 to S5) came from a later reading of the plan; they are entered the same
way. Bench runs are named by their plusargs (for example ``test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With MMA(t0), DRAIN(t0), MMA(t1) in an in-order queue, the DRAIN waits about 13 cycles for t0's last write and holds up MMA(t1), so a pass plus drain takes 1,035 cycles or more.
     - serious
     - DRAINs wait in one slot per tile and never hold up the sequencer. Only an MMA on a tile being drained waits.
     - ``test=workload`` (pass_cycles at most 1,024 with a drain after every pass)
   * - R2
     - Scale beats loaded and an MMA on that slot accepted the next cycle: fetches win the scale bank, so the first grants read scale words that the write buffer has not yet written.
     - serious
     - A fetch takes a scale word from the write buffer or the load port register when either holds it and the load is older than the pass.
     - ``test=ordering``, both beat orders, against the model
   * - R3
     - With a deep queue, an MMA accepted just after a pass starts writes its first value about 1,036 cycles later, beyond the scoreboard's 16.
     - serious
     - ``uop_ready`` rises for an MMA only when its first fetch can follow within two cycles and its first write within 16.
     - RTL assertions in the spine and the partition on every MMA of every run; ``test=workload``
   * - R4
     - The next pass fetching in the cycle after the last fetch overwrites the held words before K values 4 to 7 are sent, and two passes write one macro in one cycle.
     - minor
     - The next pass fetches in the next fetch slot, two cycles after the last fetch.
     - ``test=ordering`` (back-to-back passes on one tile and on alternating tiles) and ``test=workload`` (exactly 1,024)
   * - R5
     - A throughput run with a full queue loads no bank that its passes read, so it measures a pattern no core uses.
     - minor
     - pass_cycles is measured with fresh operands and scales for every pass, loaded while the previous pass runs.
     - ``test=workload``
   * - R6
     - A BIST start during traffic: the unit never goes idle, or a micro-op accepted between the idle check and the start runs over March data, and loads during the session are dropped.
     - serious
     - The start is decided in the ``clk`` domain after both ports are held; it is refused unless everything is empty; both ports stay closed through the session; every macro reads zero afterwards.
     - ``test=bist``
   * - R7
     - ``rst_n`` pulsed mid-session reruns the session or loses its done; ``presetn`` mid-session leaves a stale done; a start during core reset is taken; a short ``rst_n`` is never seen on the ``pclk`` side.
     - serious
     - Each reset is synchronized into the other domain and clears both ends of every crossing; a core reset aborts the session with an abort bit; a start during core reset gets ``pslverr``; both resets last at least 40 ns.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - R8
     - M1 reads bank a0; load L to a0 waits for M1; M2 reads a0 and needs L. If L also waits for M2, the unit deadlocks when M1 ends.
     - serious
     - A load waits only for micro-ops accepted before it; a micro-op waits for every earlier load to its banks and slots, including one still held.
     - ``test=ordering``, exactly this sequence, against the model
   * - R9
     - Loads stream as ``rst_n`` falls; the synchronous reset acts two edges later, so a few loads are accepted and lost. An APB write in the first cycle after ``presetn`` rises meets registers still in reset.
     - minor
     - Each reset closes its ports at the third edge after the pin falls, and the specification says that transfers in those cycles are discarded; ``apb_pready`` stays low until the APB reset is released.
     - ``test=reset_core``, ``test=reset_apb`` (traffic at the reset edge, an access in the first cycle after each reset)
   * - R10
     - A lane array behind a clock gate that is off during reset keeps unknown values, and the accumulator write enable is unknown after reset.
     - minor
     - Every clock gate is enabled while its domain's reset is asserted.
     - The four-state simulation after reset (no control output unknown)
   * - R11
     - The A bank column faces most of ``u_partition_nw``'s pin edge, and the spine area within 15 um of the pins cannot hold 400 port registers.
     - serious
     - The 15 um rule applies inside the partition only; the top's broadcast and drain registers stand in the spine channel and reach the pins over the banks on M5 to M7.
     - Top placement picture and port-path timing at the slow corner
   * - R12
     - Six spine SRAMs draw 15 mW in the northern spine; single feed points on a 50 um pitch give about 2.5% drop, over the top's 1.9% share.
     - serious
     - The feed is modelled as 16 um bumps on a 50 um pitch, each feeding the M9 strap beneath it.
     - Sign-off IR drop at the top with those sources
   * - R13
     - Balancing the top's tree to a partition view that counts the port's driving cell or comes from an early abstract turns 19 ps of boundary hold slack into -6 to -21 ps.
     - minor
     - Balance to the routed partition's views, written one corner a session from an SDC without ``set_driving_cell``.
     - Flat timing, hold at the fast corner on partition port paths
   * - R14
     - Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, and the partition closes at 8 ps.
     - minor
     - The partition repairs hold to 6 ps beyond its 8 ps uncertainty.
     - Flat timing, hold at the fast corner inside the partitions
   * - S1
     - A running pass reads A scale slot 3; scales for slot 3 are loaded and wait in the load port register for that pass; forwarding from the register would give the running pass the new scales.
     - serious
     - Forwarding from the write buffer or the load port register serves only passes accepted after the load; older passes read the bank.
     - ``test=ordering`` (reload of a slot in use)
   * - S2
     - DRAIN 0 is accepted at the end of a pass and an MMA on tile 0 is accepted the next cycle; it waits for the whole drain and writes far beyond 16 cycles. Holding ``uop_ready`` low for any pending drain instead costs about 140 cycles a pass.
     - serious
     - The port registers and decodes the held offer and raises ``uop_ready`` for that transfer only when its own tile, drain slot and fetch slot allow it. DRAINs are accepted outside the pass window too.
     - ``test=ordering`` (DRAIN then MMA on one tile) and the 16-cycle assertions
   * - S3
     - DRAIN 0 (tile still being written) then DRAIN 1 (ready at once): by the waiting rule tile 1 leaves first, and the drain port carries no tile number.
     - serious
     - DRAINs leave in acceptance order, kept by one order bit between the two drain slots.
     - ``test=ordering`` (DRAIN of a busy tile then of an idle one)
   * - S4
     - A micro-op handshake in cycle t on an idle unit and a BIST start decided in t or t+1: the queue still looks empty, the session starts, and the accepted MMA runs over March data or on zeroed tiles.
     - serious
     - The start first holds both ports, waits until no transfer can still land, then checks that everything, port registers included, is empty.
     - ``test=bist`` (start in the cycle of and after a handshake)
   * - S5
     - The arithmetic was not defined for NaN scales, special elements, the alignment width, rounding, subnormals or overflow.
     - serious
     - The interface guide defines the result bit for bit: alignment to 32 bits below the largest product with truncation, round to nearest even at conversion and accumulation, flush to zero below 2^-126, NaN from a 0xFF scale and from special elements.
     - ``test=special`` against the model

ECO 1
-----

The ECO 1 plan and the interface guide's ECO 1 behaviour were reviewed in the
same way before the patch was written, by a reviewer who was given only the
requirements, the interface guide and the plan. The cases worked were a load
waiting in the load port register when the next MMA's first read is granted,
a load and an MMA accepted at the same edge, scale beats back to back during
a pass, ``drain_ready`` held low and toggling with the buffer full, a core or
an APB reset alone in mid-burst on each port, a BIST start with beats
buffered, and scan shift with the new flops. The figures of the guide (128,
136 and 128 cycles, eight cycles for a drain entry) were recomputed and held.
The ECO bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An MMA reading A1 is accepted one cycle before the running pass's last fetch, and a beat to A1 is transferred at the next edge. If "busy" meant only a bank that a running pass holds, ``load_ready`` would stay high, the beat would wait in the register for the new MMA, and the next beat would land on it.
     - serious
     - The plan defines a busy bank from the edge at which an MMA reading it is accepted until that pass's last fetch there, and the ready prediction uses the flag that holds the beat.
     - ``test=load_port,drain_port`` (beats taken 3, 2 and 1 edges before and at the acceptance of the MMA that reads them) and the ``load_ready`` check after every transfer
   * - E2
     - A new entry's clock gate clocked from the nearest leaf of the tree would take an old entry's gated clock and never load.
     - serious
     - Each new register takes its twin's leaf only where the patched netlist gives both the same clock, and the patch script refuses otherwise. The new clock gates take the old gates' ``clk`` leaf, and a tree is built below each.
     - ``make eco1-patch-bad``; sign-off's ``equiv`` and ``clocks`` on the ECO'd top; ``drain_tile_cycles`` in gate-level simulation
   * - E3
     - The ready rules left out the BIST hold, so a beat could be written into a bank under March C-.
     - minor
     - ``load_ready`` is low from the cycle after the hold rises, as in release 1.2; the guide and the plan say so.
     - ``test=reset_apb,port_bist``
   * - E4
     - When ``drain_ready`` falls, nine beats can be held or in flight, not eight.
     - minor
     - The guide gives nine: eight in the buffer or on their way and one on the port.
     - ``test=load_port,drain_port`` (stalls with the buffer full); the count itself is not visible at the ports
   * - E5
     - ``offer_fresh`` drives its chain neighbour's scan input, so a removal rule that counts loads would keep it, or removing it would open its chain.
     - minor
     - Registers that the patched netlist lacks are removed by name and their chain neighbours joined; a scan input does not count as a load.
     - Scan shift through all 48 chains of the ECO'd top; sign-off's ``frozen`` (the removed cells listed)
   * - E6
     - The repair step named no mode, margins, legalization of repair cells or check of the ``drain_data`` hold budget.
     - minor
     - The repair runs in the flow's mode, which leaves ``scan_en`` free, with the top's margins and uncertainties, and legalizes with every start cell locked. ``make budget-report-eco1`` holds the partitions' budgets in the ECO'd flat design.
     - Sign-off's ``slack`` in every mode; the budget report on the ECO'd top
   * - E7
     - The plan placed neither the testbench patch nor the make targets, and did not name the reference of the equivalence proof.
     - minor
     - Both patches stand in ``eco/eco1``; make applies them to a copy, ``make signoff`` builds and judges the ECO'd top, and sign-off proves it against the patched RTL's synthesized netlist.
     - ``make signoff``; sign-off's ``equiv`` and ``rtl`` on the ECO'd top
   * - E8
     - One drain read a cycle holds only if an entry's release counts at the edge of the next reservation; otherwise a DRAIN takes 144 cycles.
     - note
     - The release and the reservation count at the same edge; the plan says so.
     - ``drain_tile_cycles`` (128)

1 GHz speed grade
-----------------

The grade's plan (Implementation plan, section 1 GHz speed grade) was
reviewed before its layout was committed, by a reviewer who was given only
the requirements, the interface guide, the partition interface and the
plan. The cases worked were the partition's failing stages at 1.0 ns and the
useful skew that the plan first proposed, the partition's clock reference
under that skew, the load port's input hold against the earlier clock,
paths into the port registers' group, coupled hold paths at the top, the
specification's 900 MHz figures, the checks that the grade needs, the order
of synthesis and cell choice, and the synchronizers' settling time. Runs GP1
and GT1 are the grade's sign-off runs (runs/grade-1ghz.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The useful skew borrowed the conversion stage's +12.2 ps for the lane, but ``stage_valid`` to ``contribution`` already misses by 30.4 ps at 1.0 ns, and clocking the sum stage later takes it to about -42.6 ps.
     - serious
     - The plan takes no useful skew in the partition. Cell choice closes every stage, the conversion stage included (SLVT in repair, setup slack given back for power on paths that have it).
     - Run GP1: sign-off's ``slack`` at 1.0 ns in every mode and corner, +32.0 ps at the slow corner
   * - G2
     - A skewed add and write branch enters the partition's mean clock arrival, which the top balances to and every port budget counts from, so the ``drain_data`` hold need could pass the 40 ps promise.
     - serious
     - No skewed branch is built in the partition (G1). The partition's views give the mean arrival as before, and the grade's flat design is measured against every budget.
     - ``make budget-report-1ghz`` at every corner; ``make checks-1ghz`` (flat clock report)
   * - G3
     - The earlier port clock was sized from ``load_data[5]``, which took two buffers, while the average bit took 2.6; the worst bits would still miss by one buffer, and a branch sized for them costs about 75 ps of setup.
     - minor
     - The data gate moves one level of the tree earlier (about 14 ps at the fast corner) and the kit's delay cells, offered to hold repair alone, take the rest bit by bit.
     - Runs GT1a, GT1b, GT1d and GT1: hold buffers on the load port's inputs counted on each (836, 597, 245 and 255)
   * - G4
     - Paths into the port registers' group were not all listed, and ECO 1's ready cones, which the crosstalk bound read 25.5 ps short on an early ECO layout, would lose the earlier clock's setup.
     - minor
     - Only the load port's data registers move earlier; the ready registers keep their clock. The top's setup is judged by sign-off and by the crosstalk bound (setup with coupling at twice its value) on the grade's flat layout.
     - Run GT1: sign-off's ``slack``; ``make checks-1ghz`` (``xtalk-check`` setup, flat timing in func and mbist)
   * - G5
     - One shared delay on the add and write branches leaves ``sum_raw`` to ``write_data`` at +5.2 ps, short of the partition's 20 ps for the bound, and spends the write data's slack that the RTL fallback counts on.
     - minor
     - No useful skew in the partition (G1); the add closes by cell choice, and the write data keeps its slack for any later change.
     - Run GP1: sign-off's ``slack``; ``make checks-1ghz`` (``xtalk-check`` setup)
   * - G6
     - The top's 7 ps hold margin covers coupling up to 4.3 ps, but on E1 ``south_a[36]`` to ``far_a[36]`` is worth 11.7 ps and ``load_data[184]`` 10.9 ps, and a restitched chain would carry one long step inside.
     - minor
     - The chains are not restitched; the spine's scan inputs get 10 ps more margin in the flow at their own paths. The crosstalk bound must pass on every hold path of the grade's flat layout.
     - ``make checks-1ghz`` (``xtalk-check`` hold at the slow and fast corners in func and shift)
   * - G7
     - The interface guide and the partition interface give only the 900 MHz figures (``clk`` 1.111 ns, 2,646 BIST cycles, 667 and 409 ps port budgets). With ``clk`` at 1.0 ns and ``pclk`` at 10 ns the bench sees the crossings at one phase only.
     - minor
     - Both guides now give the grade's figures beside the 900 MHz ones: 1.0 ns, a BIST session of 2,650 cycles, 600 and 365 ps. The bench is locked and draws no ``pclk`` phase, so the single phase stands as an open item.
     - Sign-off's ``bench`` on both levels of the grade (``bench_bist_cycles`` 2,650); the phase is not covered
   * - G8
     - The plan named few of the checks the grade needs: the slot against the 900 MHz top, the BIST session on the routed netlist at 1.0 ns, scan shift, the SLVT share, and the grade's limits.
     - minor
     - The plan lists them (section Checks of the grade): sign-off's ``frozen`` with pins, pin order and outline, ``make checks-1ghz``, ``make budget-report-1ghz``, the hand-off set of the grade, and the locked limits of both levels.
     - Run GT1 (``frozen``); ``make checks-1ghz``; ``make handoff``
   * - G9
     - Synthesis at 1.0 ns came after cell choice in the closing order, and the SLVT estimate rested on the 900 MHz netlist; the outline stays while the cells grow.
     - minor
     - Synthesis runs first, with the 900 MHz price on SLVT, and the layout's repair chooses cells after it. The SLVT share is measured on the grade's netlists, and the utilization is reported against the 52% start.
     - Run GP1 (29.5% SLVT, 57.2% utilization); ``make checks-1ghz`` (``slvt-check``)
   * - G10
     - Every synchronizer on ``clk`` has 111 ps less to settle, so its MTBF falls, and the plan did not restate it.
     - note
     - The kit gives no resolution time constant for its flops, so the MTBF is not computed; it stands as an open item. No third stage is added, since it would change the crossing latencies.
     - Not covered

Spare cells and ECO 2
---------------------

The plan for the grade's spare cells and for ECO 2 (Implementation plan,
section Spare cells and ECO 2) and the interface guide's section Load
enable (ECO 2) were reviewed before the ECO was made, by a reviewer who was
given only the requirements, the interface guide and that plan. The cases
worked were LOAD_ENABLE cleared in mid-burst with ``load_valid`` held and
set again at once, a clear while a BIST start crosses in either order, an
APB reset alone and a core reset alone with LOAD_ENABLE at 0 at the minimum
reset length, scan shift through the used spare flops, hold on the new
paths with no buffer to add, and the spare groups' reach against where the
change lies. The ECO's bench runs are named by their plusargs, and runs
GP2, GT2 and EC2 are recorded in the ECO's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The APB registers stand in the south of the spine and the load port's ready register about 110 um further north, so one of the change's nets must cross that distance, where the plan allowed a spare at most 70 um of new wire and used no buffer spare.
     - serious
     - The synchronizer's flop pair is taken between the two, so the long way is split into the crossing into stage 1 (about 83 um of wire on EC2, under the one-period bound that every ``pclk`` to ``clk`` crossing has in the constraints) and a timed ``clk`` path from stage 2 (about 66 um). Sign-off judges both nets' timing and slew; a ``BUFx2`` spare stands in every group if a net needs one.
     - Run EC2: sign-off's ``slack``, ``electrical`` and ``crossings``; the patch report gives each spare's distance from the pins it joins
   * - S2
     - The APB side of the change takes four inverters, three AO21s, two OA21s and three NOR2s besides the flops, which exactly empties two groups, so one more polarity fix needs a third group; the placement rule promised only one group within reach of each cell.
     - minor
     - The patch script takes the nearest free spare of each kind from any group and refuses a spare farther than the plan's 35 um from the pins it joins. ECO 2 takes spares from seven groups, the farthest 29.0 um from its pins.
     - ``make route-eco2`` (patch report); ``make spare-report-eco2`` (free spares left by kind)
   * - S3
     - An APB reset alone gave two promises that cannot both hold: the core side's copy of the APB reset leaves reset long before the APB domain does, so the port can reopen while the APB domain is still in reset. A stage that reset to 1 would let beats through after a core reset with LOAD_ENABLE at 0.
     - serious
     - The interface guide gives the bounds from the pin edges, edge by edge (a transfer may still take place up to the fifth ``clk`` edge after ``presetn`` falls and again from the seventh after it rises, possibly before the APB domain leaves reset), and states that both stages reset to 0.
     - ``test=control,load_enable,load_enable_bist,load_enable_reset`` with ``pclk`` at 10.37 ns, resets of 40 ns
   * - S4
     - "Low from the fourth edge" after a write could be read as no transfer at the fourth edge, and "rise again from the same bound" as an earliest time. A clear followed at once by a set closes the port for far more than one cycle.
     - minor
     - The guide gives the window in transfers: after a write of 0 transfers may still take place at edges 1 to 4 and none from edge 5; after a write of 1 they may take place again from edge 5 at the latest; a clear followed at once by a set closes the port for at least 15 cycles.
     - ``test=load_enable`` (transfers counted against the window after each write, every beat seen once by the model)
   * - S5
     - With START written first and the clear soon after, whether the session runs or is refused depended on the start's crossing, which the guide did not bound, and the guide's "refused while loads keep arriving" did not match the BIST steps.
     - serious
     - The guide states that the session holds the ports from the cycle after its request reaches the core domain, so a clear after START changes nothing in it; the port reopens only while the core domain's copy of LOAD_ENABLE is 1; a start that finds any beat, micro-op, pass or drain in the unit is refused, and a procedure for a busy unit is given.
     - ``test=load_enable_bist`` (clear before and after START, at swept phases; a start with loads still arriving is refused)
   * - S6
     - The bound after a write needs the path into stage 1 to settle in one ``clk`` period, the crossing entry must name spare instances, and the MTBF at 1 GHz is not known.
     - minor
     - The constraints bound every ``pclk`` to ``clk`` crossing to one ``clk`` period, which takes the new path too. The patch script writes sign-off's crossing entry for the spare that it takes, and ``make eco2-spares-check`` refuses a committed entry that names another. The MTBF stays an open item, since the kit gives no resolution time constant.
     - Run EC2: sign-off's ``crossings`` and ``slack``; ``make eco2-spares-check``; the MTBF is not covered
   * - S7
     - Stage 1 to stage 2 is safe only if both flops share a clock leaf, and ``apb_pwdata[1]`` had no load before the change, so it was never repaired for hold.
     - minor
     - The pair stands in one group and so on one leaf. The new paths' hold is judged by sign-off at the fast corner and by the crosstalk bound on the ECO'd top; a path that misses would take a spare delay through a spare buffer, since no cell can be added.
     - Run EC2: sign-off's ``slack`` (hold at FF); ``make checks-eco2`` (``xtalk-check``)
   * - S8
     - The plan did not say which flop of a pair is stage 1; if it were the downstream one, stage 1 would also feed the next flop on the chain.
     - minor
     - Stage 1 is the pair's first flop, which the chain's stitch puts directly ahead of the second, and the patch script checks on the base's scan order that the second follows the first.
     - ``make route-eco2`` (patch script); ``make checks-eco2`` (``scan-check`` through all 48 chains)
   * - S9
     - The spare registers take other names than the patched RTL's, and a net found by random vectors could carry another function that agrees on every vector, such as a rare address decode.
     - minor
     - Half of the vectors give every input bus a small value, so decodes of the register addresses are met. The patch script compares every register's next state and every output of the patched netlist with the synthesized netlist of the doubly patched RTL, and sign-off's equivalence check proves the ECO'd layout against that netlist and the RTL.
     - ``make eco2-patch-bad`` (a wrong gate refused); run EC2: sign-off's ``equiv`` and ``rtl``
   * - S10
     - The extra hold margin for the crosstalk bound took every load port register as a capture, about 40 more input hold buffers, where one path was short.
     - minor
     - The margin now takes only the registers that the early-clocked data registers feed, found from their fan-out.
     - Run GT2: hold buffers counted; ``make checks-1ghz`` (``xtalk-check``)
   * - S11
     - The partition's utilization with the spares was not separated from the growth they cause, and the open item had no figure to close against.
     - minor
     - The spare report gives the spares' own area (29.2 um2 in the partition, 0.5% of its core), and the README gives the start utilization with and without them against the specification's 52%.
     - ``make spare-report-1ghz``; README open items
   * - S12
     - The register table's sentence on UOP_ENABLE could not be parsed, and the gate table left out LOAD_ENABLE's own loads.
     - minor
     - Both are reworded; the change's gate list in ``eco/eco2/change.toml`` gives every pin of every gate.
     - Review of the guide and the change file

Testbench of release 1.6
------------------------

Before the bench of release 1.6 was frozen, it was worked through against
the requirements' reset and crossing rules, the survivors of sign-off's
mutant draws and ECO 1's hazards without a test (Verification, sections
Known gaps and ECO 1 bench of release 1.5). The cases below are those, and
those that the new tests found in the design and the documents. Bench runs
are named by their tests; the run record Testbench of release 1.6 holds
the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With ``pclk`` at exactly ten ``clk`` periods at 1 GHz, and drifting about 1 ps a cycle at 900 MHz, every crossing, BIST start and reset test meets one or a few phases of the two clocks, so a crossing that fails at another phase is never seen.
     - serious
     - Runs with crossing tests take ``pclk`` at 10.424 ns (900 MHz) and 10.382 ns (1 GHz), whose ratio to ``clk`` steps the phase by about 0.38 a cycle. Every run prints the phases that each crossing met, in bins of 0.05.
     - ``test=phases`` at every level (every crossing in 20 of 20 bins, the session length within its bounds in each)
   * - V2
     - Resets were placed at a few phases of the BIST crossing only, so a reset in another cycle of a transfer between the clocks could leave a register or a port in a state that the guide does not allow.
     - serious
     - Each reset alone and both together, at 40 ns, from a random state, fall in every ``clk`` and ``pclk`` cycle of the UOP_ENABLE and LOAD_ENABLE transfers, the BIST handshake and the status toggle, and the result is checked against the guide with an access in the first cycle after the reset.
     - ``test=reset_sweep`` (``bist``, ``control`` and ``status`` parts) at every level
   * - V3
     - Seven survivors of the default draw were argued from the RTL and none was proved; five of them only open a clock gate or enable a macro, which no port shows.
     - minor
     - The plan states which cycles each gated register group and macro enable may be active in (Implementation plan, section Clock gating and memory enables in the partition), and RTL assertions check it in every run; the mutant replay shows each of these mutants failing them.
     - ``scripts/mutant_replay.py`` for each named mutant; partition 100 stays argued (Verification, section Survivors in the partition's units)
   * - V4
     - Draws with seeds 2 to 4 left survivors at the four levels whose RTL differs, which nobody had argued or tested.
     - minor
     - Each survivor is caught by a test at the ports (``gates``, ``spine``), by an RTL assertion, proved at its unit's ports by an SBY job, or listed with its argument and the attempts made.
     - ``make mutant-seeds``; ``make mutant-proofs``; tests ``gates`` and ``spine``
   * - V5
     - Six hazards of ECO 1 had no test: the cycle at which ``load_ready`` rises again, a K-block 0 scale beat's release, the drain buffer's bound and timing, the micro-op port's use of the load pins, a BIST start with a beat in the port register, and resets at one beat and phase only.
     - minor
     - Tests check the guide's figures where a port shows them, and four hazards stay listed with the reason.
     - ``test=ready_rise``, ``drain_flow``, ``drain_start``, ``bist_stream``, ``port_reset_sweep`` (ECO 1 bench)
   * - V6
     - The reset sweep shows that a core reset falling after a BIST session or refusal has reopened the ports, but before DONE is set, aborts it with a zero result, where the guide's BIST section says that the result is reported (24 of 74 ``rst_n`` cases at 900 MHz, 31 of 83 at 1 GHz).
     - serious
     - Only the APB reset clears the BIST handshake, so an acknowledge that the core domain raised survives a core reset. The acknowledge rises at the edge at which the port registers reopen, and not when a core reset holds them closed. The APB side waits three ``pclk`` cycles after it sees the core reset before it declares an abort, and the BIST controller leaves reset waiting for the request to fall (Implementation plan, section Test).
     - ``test=reset_sweep`` with ``+sweep_part=bist`` (refused starts, and sessions on an idle unit cut at every edge from 5 before the reopening until DONE), at every level
   * - V7
     - The guide gave no bound on how soon STATUS and ERROR follow the core domain after a reset, so two mutants of the status crossing's resets, which only slow or hide these reads, could not be tested.
     - minor
     - The guide's section APB registers gives the bounds in ``pclk`` edges after each reset pin changes.
     - ``test=spine`` (mutants seed 2 number 19 and seed 3 number 21 caught)
   * - V8
     - The guide gave 23 cycles to the first beat of a DRAIN of a tile with no pass in flight, which contradicts its own 9 cycles from the start of reading; the RTL gives 11.
     - minor
     - The guide gives 2 cycles to the start of reading and 11 to the first beat.
     - ``test=drain_start`` (ECO 1 bench)
   * - V9
     - The bench's pin changes of the resets are meant to keep 30 ps clear of both clocks, but the edge times that they read stay at their first value in the simulator, so the rule is not applied.
     - minor
     - Listed; the reset sweep places its falls by its own edge times in the low phase of ``clk``.
     - Verification, section Known gaps
   * - V10
     - Three timed starts and the APB read sample assumed a 10 ns ``pclk``, so at another period they fell elsewhere in the cycle than meant.
     - minor
     - They count half periods of ``pclk``; at 10 ns nothing changes.
     - ``test=reset_core`` and ``reset_apb`` at the longer period, ``bist`` at 10 ns
