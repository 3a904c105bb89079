1 GHz speed grade
=================

The grade builds release 1.3's function for a 1.0 ns ``clk`` as two levels,
``mxu_partition_1ghz`` from rtl/ and ``mxu_top_1ghz`` from ECO 1's patched
copy, through the ordinary flow (Implementation plan, section 1 GHz speed
grade). Runs GP1a to GP1c are partition runs on the working build and GT1a
to GT1d top runs; GP1 and GT1 are the grade's sign-off runs of the committed
settings. Every layout stage takes seconds, a partition sign-off run about
8 minutes and a top run about 20.

Partition
---------

GP1a timed the routed R6 partition at 1.0 ns on its sign-off extraction. It
missed setup by 73.1 ps at 477 endpoints, all in the lanes and the FP32
conversion and add, and none in the accumulator read or the ports:

.. list-table:: R6 at 1.0 ns, worst endpoint of each group, slow corner (run GP1a)
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Slack (ps)
   * - lane (``aligned_shift``, products) to ``sum_magnitude``
     - 136
     - -73.1
   * - ``in_a_elements``, ``in_b_elements``, ``in_a_format`` to ``aligned_shift``
     - 187
     - -67.2
   * - ``old_word`` to the FP32 add's ``sum_raw``
     - 30
     - -65.5
   * - input registers to ``phase0_product``, ``phase1_product``
     - 70
     - -48.6
   * - lane to ``sum_negative``
     - 4
     - -34.2
   * - ``stage_valid`` to ``contribution``
     - 50
     - -30.4

Cell choice came first. GP1b let repair choose SLVT, which the 900 MHz flow
bars, and synthesized at 1.0 ns with the leak price at 0.2 (the 900 MHz
setting), 0.04 and 0.01. Every run closed at global route (+24.7, +16.0 and
+17.8 ps), but repair swapped every cell it touched to SLVT, and placement
ended at 38.7, 42.1 and 47.5% SLVT, over the 35% limit. Synthesis alone gave
9.1, 44.2 and 58.1%, so the price is not what carries the share.

GP1c kept the 900 MHz price and added a power recovery after placement's
repair (``repair_timing -recover_power 100``), which gives the setup slack
of every path that has some back for power and takes SLVT off those paths.
Placement ended at 26.0% SLVT and +14.6 ps, and the clock tree's and global
route's repairs brought the share to 29.5%, where it stayed:

.. list-table:: Partition stages, flow timing (run GP1c, equal to GP1)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, fast corner (ps)
     - Cells
     - SLVT
   * - Placement
     - +14.6
     - +20.3
     - 23,310
     - 26.0%
   * - Clock tree
     - +25.2
     - -6.9
     - 23,383
     - 29.5%
   * - Global route
     - +17.3
     - -6.6
     - 23,384
     - 29.5%
   * - Final
     - +25.4
     - +6.6
     - 23,395
     - 29.5%

The lanes closed by cell choice alone, so no useful skew and no synthesis
change was needed, and the partition's pins stay where the 900 MHz flow
puts them. The power recovery also left the accumulators' write data
drivers in slower cells, and the partition's hold buffers fell from 225
(R6) to 14, of which one on a path to the accumulators.

Top
---

The top was built from ECO 1's patched RTL at 1.0 ns on the grade's
partition views, with every pin taken from the ECO'd top's final DEF. GT1a
ended at +128.9 ps and +7.7 ps, with 862 hold buffers, 836 of them on input
ports, most on ``load_data``:

.. code-block:: text

   load_data[17], fast corner, flow's extraction (run GT1a)
    159.2   reference register's clock, early   (u_drain_collector.g_entry[1].entry_data[212])
    179.0   after the input buffer
    220.6   after three hold buffers            (BUFx2, BUFx4, BUFx2)
    183.3   port register's clock, late         (behind u_load_port.u_data_gate and a leaf buffer)
    199.3   required, with 8 ps uncertainty and 8 ps hold time

The port registers were clocked 24 ps after the reference at the fast
corner. GT1b moved their clock gate one level of the tree up, onto the net
that drives its leaf, and the input hold buffers fell to 597. The rest of
the shortfall differs from bit to bit, and each bit still took two buffers
where the flow's 14 ps uncertainty and 7 ps margin apply. GT1c freed the
kit's delay cells (``HB1xp67`` to ``HB4xp67``) for every repair: the hold
buffers fell to 515, but placement took 1,147 ``HB1xp67`` as port and
repair buffers, and setup fell to +98.7 ps. GT1d offered the delay cells to
hold repair alone: 262 hold buffers, 245 of them on inputs, and hold repair
resized 233 port buffers to delay cells in place of adding one.

GT1 added the margin of the spine's scan inputs (Implementation plan,
section Hold and the crosstalk bound).

.. list-table:: Hold buffers of the top (``scripts/hold_buffers.py``)
   :header-rows: 1

   * - Run
     - Inputs
     - Scan
     - Register to register
     - Macros
     - All
     - Setup (ps, flow)
   * - E1 (900 MHz)
     - 724
     - 30
     - 55
     - 1
     - 810
     - n/a
   * - GT1a
     - 836
     - 3
     - 23
     - 0
     - 862
     - +128.9
   * - GT1b, data gate one level up
     - 597
     - 8
     - 35
     - 2
     - 642
     - +118.1
   * - GT1c, delay cells in every repair
     - 476
     - 10
     - 28
     - 1
     - 515
     - +98.7
   * - GT1d, delay cells in hold repair alone
     - 245
     - 4
     - 12
     - 1
     - 262
     - +93.7
   * - GT1, with the scan inputs' margin
     - 255
     - 4
     - 12
     - 1
     - 272
     - +125.1

The first flops of the spine's chains 32 to 46 stand 76 to 234 um from
their scan inputs on the south edge (GT1a), so the scan inputs' margin
stays in the flow (Implementation plan, section Hold and the crosstalk
bound). In GT1's flat design at the fast corner (``make
scan-input-report-1ghz``) the scan inputs of chains 32 to 46 keep +6.2 ps
(``scan_in[42]``) or more with no coupling, and ``scan_in[39]`` keeps
+23.6 ps, against +0.6 ps on E1; with coupling they keep +22.4 ps or more.

Sign-off and checks
-------------------

GP1 and GT1 are whole sign-off runs of the committed settings, first on
the working build and then in the release run of release 1.4, whose DEF
files and recorded figures equal the working build's: SIGNOFF PASS, 28
checks on the partition and 30 on the top, frozen included. ``make checks-1ghz`` passed on GT1's routed flat
netlist with sign-off's parasitics, and ``make budget-report-1ghz`` found
no group over budget.

.. code-block:: text

   SIGNOFF PASS mxu_partition_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       3 of 3 items passed
   flat_timing: result mode func corner slow setup 32.0 hold 20.5
   flat_timing: result mode func corner fast setup 305.4 hold 6.5
   bist_netlist: resets released, clk period 1.000 ns, pclk period 10.000 ns
   bist_netlist: session 2650 clk cycles from the START write to bist_done
   xtalk-check: setup func slow coupling 2 slack 14.2
   xtalk-check: hold func fast coupling 0 slack 1.1
   checks: PASS, scan-check reset-check slvt-check timing-check bist-check shift-inert-check clock-check xtalk-check on stage final
   budget-report: wrote build/checks-1ghz/budgets/budgets.txt, setup at the slow corner and hold at every corner, 0 findings over budget

The crosstalk bound's thinnest hold path is now a scan step from an
early-clocked load port data register, ``offer_data[127]``, into
``buffer_beat[1]`` behind the buffer's clock gate (+1.1 ps), the cost of the
earlier clock on the paths out of those registers that the plan named. The
flow repairs such steps to its 7 ps margin, and the bound passes.

The hand-off set of the grade (``make handoff-1ghz``) held 48 files: every
group of the views within 0.4 ps (partition) and 0.7 ps (top) of the routed
levels, every constraints file read back within 1 ps, and the netlist
proofs passed. ``make handoff-bad-1ghz``, ``make checks-bad-1ghz``, ``make
floorplan-check-1ghz`` and its bad case passed.

The release run of release 1.4 rebuilt both levels from a clean checkout
(runs/release-1.4.rst).
