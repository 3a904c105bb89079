ECO 2 testbench change
======================

ECO 2 adds ``CONTROL.LOAD_ENABLE`` (bit 1, reset 1) and ID 0x4D580002 to the 1 GHz grade's top
(Ilorin-MXU interface, sections Clocks and resets, Load port, Load enable (ECO 2), Registers and BIST). The
checks follow the edge-by-edge table of section Load enable (ECO 2). The ECO leaves the bench in ``tb/`` as it is. Its ECO 2 change is
``eco/eco2/tb.patch``, applied after ``eco/eco1/tb.patch``.
It touches only ``tb/mxu_tb.sv``. The runs are in the "bench" section of ``designs/mxu_top_1ghz_eco2.json``.

Bench additions used by the new tests
-------------------------------------

In release 1.6 the ``+pclk_half_ns=`` plusarg, with its margin in ``clear_of_edges`` and the printed period,
moved into the bench in ``tb/``, and the patch was made again on that bench. Its other content is unchanged,
and it applies after ECO 1's patch as before.

- ``+pclk_half_ns=`` sets pclk's half period. The default of 5.0 ns leaves every existing run as it was. The
  new run uses 5.185, so pclk is 10.37 ns. That is no whole multiple of clk's 1.0 ns, so the pclk edges fall at
  100 phases, 0.01 ns apart. Each write prints its phase; the run's 33 timed writes fall 0.01 to 0.99 clk
  periods after a clk edge. The start offset of 2.3 ns is kept. The clk period still comes from
  ``+period_ns=``, which sign-off appends as 1.0. The bench has no ``CLK_PERIOD_NS`` define.
  ``clear_of_edges`` takes its pclk margin from the half period, where 4.96 was fixed.
- The bench tracks LOAD_ENABLE in the APB domain. A completed CONTROL write sets it. The APB domain's reset
  returns it to 1 from the third pclk edge after presetn falls, and that domain leaves reset at the third pclk
  edge after presetn rises. The bench also keeps a record of ``load_ready`` after every clk edge
  (``ready_at``), so a check can look back at the edges after a write's pclk edge W. Edge k is the k-th rising
  clk edge after W.
- New check at every clk edge (``load_enable_checks``): no transfer may take place from edge 5 after a write of
  0 until a write of 1, so ``load_ready`` must be low from edge W+4. New check at each rise of presetn: no
  transfer may take place from edge 6 after presetn falls until it rises, so the record of ``load_ready`` must
  be low from edge F+5 after the fall up to the last edge before the rise. This check is done for every APB
  reset of every run.

Existing checks changed because ECO 2 makes them wrong
-------------------------------------------------------

1. ID 0x4D580001 becomes 0x4D580002 (``ID_VALUE``). This covers ``test_apb`` (the reset value, the reads with
   address bits 1:0 set and the read after the writes to read-only registers), ``test_reset_apb`` (the ID
   read across presetn) and ``test_port_reset`` (the ID read after presetn). Reason: the ID row of
   "Registers".
2. ``test_apb``: the CONTROL reset value was read under mask 0x1. It is now read whole, as 0x3, both at reset
   and after the writes to unmapped addresses. Reason: CONTROL resets to 0x00000003 after ECO 2. Bit 1 is no
   longer an unused bit that reads zero.
3. ``test_apb``, "UOP_ENABLE = 0 stops micro-ops but not loads": the writes of 0x0 and 0x1 become 0x2 and 0x3.
   Writing 0 now also clears LOAD_ENABLE, which would stop the loads that this part needs.
4. ``test_apb``, "a core reset clears ERROR and leaves CONTROL": the read after the reset compares CONTROL
   whole with 0 (it was under mask 0x1), and the write back is 0x3 instead of 0x1. With 0x1, LOAD_ENABLE
   stays 0 and the loads of ``recovery_pass`` would never be taken.
5. ``test_reset_apb``: the write of 0x1 to CONTROL at the start of each mid-traffic variant becomes 0x3. The
   closing "APB write in the first cycle after presetn" part writes 0 and expects 0 in full, then writes 0x3
   and expects 0x3 in full. Before, it wrote 0x1 and read under mask 0x1. Reason as in 4.
6. ``check_ready_after_load`` and ``check_ready_when_idle``: the table checks on ``load_ready`` now apply only
   where LOAD_ENABLE surely lets the port follow its table (``load_gate_open``). That means LOAD_ENABLE is 1,
   4 clk edges have passed since the write that set it, presetn has been high for 6 edges, and ``rst_n`` has
   been high for 6 edges (``core_edges_high`` >= 6). The old conditions (> 4 and > 5) still hold as well.
   Reason: after ECO 2, ``load_ready`` is low while LOAD_ENABLE is 0. Transfers may start again only from
   edge 5 after a write of 1, and from edge 7 after presetn or ``rst_n`` rises. An APB reset alone closes
   the port from its fall.
7. ``test_port_reset``, "presetn in a load burst": the 128 element beats had to take at most 128 cycles. They
   may now take 128 cycles plus the cycles from the fall of presetn to edge 6 after its rise. The run prints
   the span and the allowance: 169 of 175. Reason: an APB reset alone closes the load port after ECO 2.
8. ``test_port_reset``, "offer traffic right after presetn": the beat had to be taken in the first cycle of
   its offer. It must now be taken by edge 7 after presetn rises. The RTL takes it at edge 6. Reason as in 7.
9. Run list: ``+test=special`` and ``+test=ordering`` are merged into one run, ``+test=special,ordering``.
   Sign-off allows 12 runs at most, and the new crossing run needs its own pclk period. No check changes, and
   each test runs as before after a reset of both domains.

Tests added
-----------

All four are in one run, ``+test=control,load_enable,load_enable_bist,load_enable_reset +seed=6
+pclk_half_ns=5.185``. It simulates 82 us, which takes 0.9 s of the bench's 6.2 s. Every reset in them is the minimum
of 40 ns, placed at a random point of the clk cycle.

``control``
  CONTROL reads 0x3 after reset. Writes of 0, 1, 2, 3, 0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0x5A5AA5A6 and
  0xFFFFFFFF read back as the value's bits 1:0 alone, compared in full. ID reads 0x4D580002. The unused bits
  of STATUS, ERROR, BIST_CONTROL, BIST_STATUS and BIST_RESULT read 0. With LOAD_ENABLE at 0 an MMA and a
  DRAIN are taken and drained, so nothing else depends on LOAD_ENABLE, while an offered beat is not taken.
  After the write of 1 the beat is taken and a checked pass reads it.
``load_enable``
  LOAD_ENABLE is cleared in mid-burst with ``load_valid`` held, and set again. Each case is checked by
  ``check_load_enable_edges`` and ``close_and_open``:

  - ``load_ready`` is low from edge W+4 after the write of 0 (no transfer from edge 5).
  - After the write of 1 it is high at some edge up to W+4 (transfers again from edge 5 at the latest), where
    the port is otherwise ready.
  - No beat is taken from edge W+5 after the clear until the set. The global check also covers this.
  - A clear followed at once by a set closes the port for at least 15 cycles, counted as the longest run of
    ``load_ready`` low. The RTL gives 31 or 32.
  - Where the port would otherwise stay at its old level, ``load_ready`` keeps that level after edges W+1
    and W+2. That is the two-flop synchronizer ahead of the registered ``load_ready``: its first stage takes
    edge 1, or edge 2 close to an edge, as the specification says. This lower bound follows from the
    structure the specification states, not from a number in its table.

  The cases:

  - 8 bursts of 128 element beats to banks that no MMA reads. The set is at the first APB access after the
    clear (the port closes for about 31 cycles) or 65 to 215 cycles later. Each burst is followed by a pass
    and a drain checked against the model, which sees every beat once. At the end of the test the number of
    transfers must equal the number of beats queued (1,110 of 1,110), so no beat is lost or taken twice.
  - 4 bursts of scale beats, checked by a pass on the loaded slots.
  - 12 single beats (element A, scale, element B), each offered at the 1st to 4th falling clk edge after the
    clear's pclk edge. Each beat taken before the port closes must complete while LOAD_ENABLE is still 0:
    STATUS.IDLE reads 1, and a pass taken while LOAD_ENABLE is 0 uses the beat, drained and checked. A beat
    that is not taken waits and is taken after the set.
  - An element beat taken while it waits for an earlier MMA. LOAD_ENABLE is cleared while the beat waits.
    The beat must be written (STATUS.IDLE) while the beat behind it stays offered and untaken for 300 cycles
    after the pass.
  - An unmapped beat offered at each of the 4 edges after the clear, each after a core reset that clears
    ERROR. If the beat is taken before the close, ERROR.BAD_LOAD reads 1 while the port is still closed.
``load_enable_bist``
  - Scale beats keep arriving with LOAD_ENABLE at 1: START is refused (DONE and REFUSED), as before ECO 2.
    Two phases are tried, and the beats are all taken afterwards.
  - Scale and element beats arrive, LOAD_ENABLE is cleared, and START is written at the next APB access, 31
    or 32 clk edges later, in 3 variants. The session must run (DONE alone, not refused because of loads),
    with no beat in the unit. No beat is taken from the close through the session and 300 cycles after it,
    with a beat offered. Once LOAD_ENABLE is set, the port opens within the bound, and passes check the
    beats loaded after the session.
  - START with LOAD_ENABLE at 0 on an idle unit runs. The port stays closed after the session until the
    write of 1, then opens within the bound, and the memories read zero.
  - LOAD_ENABLE = 0 written at the APB access after START, 31 clk edges after it, while the session runs.
    The session completes with DONE ("a write of 0 after START changes nothing in the session"). A beat
    offered then is not taken after the session until the write of 1, and the port then opens within the
    bound.
``load_enable_reset``
  - APB reset alone with LOAD_ENABLE at 0 and beats offered, 4 variants. No beat is taken before presetn
    rises, and a beat is taken by edge 7 after the rise. The RTL takes one at edge 6, 18 to 24 cycles before
    the APB domain leaves reset, which the table allows. CONTROL reads 0x3 after, and a checked pass follows.
  - Core reset alone with LOAD_ENABLE at 0 and beats offered, 3 variants. CONTROL still reads 0x1, and no
    beat is taken for 300 cycles after the core domain leaves reset. The write of 1 opens the port within
    the bound (edges W+1 and W+2 still closed, high by W+4), and a recovery pass follows.
  - Core reset alone with LOAD_ENABLE at 1, 3 variants. A beat offered in the first cycle after ``rst_n``
    rises is taken by edge 7 after the rise. The RTL takes it at edge 6.

With the ECO 2 RTL, every phase seen closes the port after edge 3 and opens it after edge 3. The bound is 4.

Bad-input runs
--------------

The scratch copies are in ``/var/cache/ilorin-mxu/eco2-tb``. ``base`` holds the RTL with ECO 1 and ECO 2 and
the bench with ECO 1, and ``work`` holds the bench with this patch. The bench is built as sign-off builds it,
with the same Verilator command (``bin/build.sh SRC OBJ``). The 12 sign-off runs are run with
``+period_ns=1.0`` last (``bin/runall.sh OBJ LOG``). Each new test is also run alone with ``+seed=6
+pclk_half_ns=5.185``, and with ``+verilator+error+limit+100000`` to list every kind of failure
(``bin/failkinds.sh``). Results are in ``results/final-full.txt``, ``results/final-per-test.txt`` and
``results/failkinds-bad.txt``.

ECO 1's RTL alone (``eco1only-new``: no LOAD_ENABLE, ID 0x4D580001), with this bench
  4 of 12 runs fail: ``apb,bist``, ``reset_core,port_reset``, ``reset_apb,port_bist`` (ID) and the new run.
  Each new test fails alone. ``control`` fails on the ID read (0x4D580001). ``load_enable``,
  ``load_enable_bist`` and ``load_enable_reset`` first fail with "load_ready high 4 (or 8) clk edges after
  CONTROL.LOAD_ENABLE was written 0". With the error limit raised, these checks fire as well: the edge-4 bound
  after a clear, "a beat was taken while LOAD_ENABLE was 0", "the beat behind a waiting beat was taken", "START
  after LOAD_ENABLE cleared in a burst: BIST_STATUS 0000000a, expected 00000002" (refused), "a beat was taken
  after a core reset with LOAD_ENABLE at 0", "a beat was taken with LOAD_ENABLE at 0 before presetn rose",
  "load_ready high ... after the APB domain entered reset", and the CONTROL reads.

Hand-made bad copies of the ECO 2 RTL (``bad/NAME``, made by ``bin/make_bad.py`` and ``bin/make_bad2.py``).
All were run on the final bench. The table gives how many of the 12 sign-off runs still pass, and the first
failure of the new tests. The new run fails on every copy. Lines marked "limit" come from
``results/failkinds-final.txt``, with the error limit raised.

============  ==================================================  =====  ==============================================
copy          change                                              runs   first failure in the new tests
============  ==================================================  =====  ==============================================
nosync        LOAD_ENABLE wired to the load port, no              9/12   "load_ready followed LOAD_ENABLE = 0 at clk
              synchronizer                                               edge 1 after the write, ahead of its two-flop
                                                                         synchronizer"; in load_enable_reset
                                                                         "load_ready high after clk edge 27 after
                                                                         presetn fell, with presetn still low"
onesync       one synchronizer flop                               11/12  the same synchronizer check, at clk edge 2
slowsync      four flops                                          0/12   changed check 6: "load_ready low on an idle
                                                                         load port" at cycle 67 (not open by edge 6
                                                                         after the resets rise)
slowsync3     six flops                                           0/12   as slowsync
lateclose     closes 20 cycles late, opens at once                9/12   "load_ready high 4 clk edges after
                                                                         CONTROL.LOAD_ENABLE was written 0"; limit:
                                                                         "the port closed for N cycles between the
                                                                         write of 0 and the write of 1" (under 15)
reset0        LOAD_ENABLE resets to 0                             0/12   "load_ready low on an idle load port"; limit:
                                                                         "START with loads arriving" not refused, "no
                                                                         beat taken by the seventh clk edge after
                                                                         presetn rose", CONTROL reads
coreonly      synchronizer cleared by the core reset alone        9/12   "load_ready high after clk edge 29 after
                                                                         presetn fell, with presetn still low"; "a beat
                                                                         was taken with LOAD_ENABLE at 0 before presetn
                                                                         rose"
syncreset1    synchronizer resets to 1                            8/12   "load_ready high 30 clk edges after
                                                                         CONTROL.LOAD_ENABLE was written 0" (after a
                                                                         core reset)
coreclears    a core reset returns LOAD_ENABLE to 1               10/12  load_ready high after a core reset with
                                                                         LOAD_ENABLE at 0; limit: CONTROL reads 0x3,
                                                                         not 0x1, and "a beat was taken after a core
                                                                         reset with LOAD_ENABLE at 0"
apblate       the crossing reopens 48 clk cycles late after an    9/12   changed check 6 ("load_ready low on an idle
              APB reset                                                  load port"); limit: "no beat taken by the
                                                                         seventh clk edge after presetn rose"; changed
                                                                         checks 7 and 8 fail in
                                                                         ``reset_core,port_reset``
partgate      LOAD_ENABLE gates only the idle path of load_ready  9/12   "load_ready high 4 clk edges after
                                                                         CONTROL.LOAD_ENABLE was written 0"
wrongbit      LOAD_ENABLE written from pwdata[0]                  10/12  load_ready high after a write of 0
readback      CONTROL reads bit 1 as 0                            9/12   "register 004 reads 00000001, expected
                                                                         00000003"
statusbit     STATUS bit 5 reads 1                                11/12  "register 008 reads 00000022, expected
                                                                         00000000 under mask fffffffc"
uopgate       LOAD_ENABLE also stops micro-ops                    11/12  "control: MMA or DRAIN not taken while
                                                                         LOAD_ENABLE was 0"
freeze        a beat taken before the close stays in the port     10/12  drain mismatch in load_enable; in
              register until LOAD_ENABLE is 1                            load_enable_bist "START after LOAD_ENABLE
                                                                         cleared in a burst: BIST_STATUS 0000000a,
                                                                         expected 00000002"
scalefreeze   the same for scale beats alone                      11/12  "beat at the close: STATUS 00000000, a beat
                                                                         taken before the port closed has not
                                                                         completed"; the same BIST refusal
badflag       BAD_LOAD lost when LOAD_ENABLE falls while the      11/12  "unmapped beat taken at clk edge 2 after the
              beat is in the port register                               close was written, ERROR reads 00000000 while
                                                                         the port is closed"
============  ==================================================  =====  ==============================================

Every new check was seen to fail on at least one of these inputs, with one kind of exception. Two checks in
``load_enable_bist`` were not seen to fire on their own: "beat taken after a session in which LOAD_ENABLE was
written 0" and "a beat was taken after LOAD_ENABLE = 0, across the session". They repeat the per-edge check
(load_ready low from edge 4 after a write of 0), which fires first on every input that would trip them.
ECO 1's RTL trips the second one with the limit raised.

Sign-off runs
-------------

``cd /work/main && make eco2-sources`` applies all four patches.

- ``signoff run signoff/mxu_top_1ghz_eco2.toml --only bench -j 4 --out /var/cache/ilorin-mxu/so-eco2-bench``:
  PASS, 16 of 16 items (12 runs, dut, clk 1.0 ns, pclk 10.0 and 10.37 ns applied, reset). Figures:
  bench_pass_cycles 1024, bench_load_element_cycles 128, bench_load_pass_cycles 136,
  bench_drain_tile_cycles 128 (as after ECO 1), bench_bist_cycles 2650 (as the specification gives at
  1 GHz). rtl_simulation_s is 6.2 s for all 12 runs, against 6.5 s after ECO 1, and the longest run takes
  1.5 s. The design file's "seconds" stays 40.
- ``--only mutants --out /var/cache/ilorin-mxu/so-eco2-mutants``: PASS. All modules: 29 of 30 caught, 96.7 %
  (at least 85), 1 more proved equivalent. Control logic: 19 of 20 caught, 95 % (at least 70), 1 set aside.
  The two survivors are outside the changed units (``mxu_partition.sv:209`` ``stage_valid[5]`` stuck at 1, and
  ``mxu_partition.sv:43`` ``u_partition_ne.reset_n`` stuck at 1). No mutant in ``mxu_apb_registers``,
  ``mxu_control``, ``mxu_load_port``, ``mxu_sync`` or ``mxu_top`` survived. The 12 drawn there include
  ``u_load_enable_sync.stage1`` inverted and the inverted reset value of LOAD_ENABLE.
- Two more draws, for review (``--seed 2`` and ``--seed 3``, ``--out .../so-eco2-mutants-seed2`` and
  ``-seed3``), both PASS. Seed 3 was run on the final bench. Seed 2 was run on the bench before the last
  edits (the edge-by-edge table), which added checks only. Seed 2: 28 of 30 and 19 of 20. Its
  survivors are in ``mxu_accumulator_memory``,
  ``mxu_data_sync`` (``u_unit_status_sync.source_reset_n`` stuck at 1) and ``mxu_partition``; none are in the
  changed units. Seed 3: 28 of 30 and 18 of 20. Its survivors are in ``mxu_bist_controller``
  (``reset_n`` stuck at 1, in the logic of ``bist_addr``), ``mxu_partition``, ``mxu_reset_sync`` (the
  ``test_mode`` arm), and one in ``mxu_control.sv:84``:
  ``core_reset_apb_n`` stuck at 1 in ``apb_cross_reset_n``. That line is not ECO 2's. With this mutant, a core
  reset alone no longer clears the pclk ends of the status crossing and of the BIST acknowledge. The status
  handshake then takes one extra round to recover after the reset, and the acknowledge falls anyway with the
  core side. Reading the RTL, the mutant only delays STATUS and ERROR after a core reset (an argument, not
  a proof), and the specification gives no bound on that delay ("No bound on that delay is specified
  yet"). No test was added for it: a test would have
  to invent a bound.
- ``--only coverage --out /var/cache/ilorin-mxu/so-eco2-coverage``: PASS. Lines 99.57 % (921 of 925) and
  branches 99.29 % (418 of 421). What is not reached is the ``default`` arms of the APB registers' and the BIST
  controller's state ``case``, and ``mxu_reset_sync``'s ``test_mode`` arm, as before ECO 2.

Misses and weaknesses
---------------------

1. The ECO 2 RTL clears the synchronizer with presetn taken into clk, so the port closes about 4 edges after
   presetn falls and reopens 5 edges after presetn rises, about 20 cycles before the APB domain leaves reset.
   An earlier form of this bench checked that the port stayed closed until the APB domain left reset, and it
   failed on the ECO 2 RTL, first at cycle 66 after the first reset. The specification states the bounds from
   the pins, edge by edge ("this can come before the APB domain leaves reset"), and the bench checks that
   table. UOP_ENABLE behaves the same way, and section Clocks and resets now says so for it as well.
2. "LOAD_ENABLE cleared while a BIST start is crossing": at 1 GHz with a 10 ns pclk, two APB writes complete
   at least 2 pclk periods apart (this bench's are 3), about 20 to 31 clk cycles. LOAD_ENABLE crosses within 4
   and START's request within a few, so the two crossings cannot overlap at these clocks. The tests cover
   both orders: a clear with beats still offered, then START at the next access (3 phases, session runs); and
   START, then the clear at the next access during the session (session runs, port closed after it).
3. The lower bound (load_ready unchanged after edges 1 and 2) is inferred from the two-flop synchronizer, its
   first stage taking edge 1 or 2, and the registered ``load_ready``. The table itself only says "may". The
   bound catches ``nosync`` and ``onesync``. If it is judged stricter than the specification, removing it loses
   ``onesync``, and ``nosync`` is then caught only by the APB-reset check.
4. RTL simulation has no metastability, so every phase gives the same edges (3 and 3). The sweep shows the
   phase does not break the crossing, but the late case of the first stage, which the table's bounds allow
   for, is never produced.
5. The 15-cycle minimum closure after a clear followed at once by a set follows from the edge bounds and the
   APB spacing. It can fail only where a bound also fails (see ``lateclose``).
6. The forwarding of a scale beat from the port register to a pass, across a close, is not aimed at. Where the
   single beats meet a pass, the pass is taken after the close.
7. ``expect_unit_idle`` reads STATUS.IDLE after 40 clk and 10 pclk cycles. The specification gives no bound
   for the status crossing, so this relies on the existing tests' practice.
8. Mutant survivors: none in the changed units in the default draw. One in ``mxu_control.sv`` in the
   ``--seed 3`` draw (not ECO 2's line) is left, with the reason given under "Sign-off runs".
