Flat clock tree, crosstalk bound and partition budgets
======================================================

These reports read the routed layouts of runs R2 (``mxu_partition``) and T8
(``mxu_top``) as one flat design, with the partition's netlist under its four
instances and the parasitics that the sign-off runs of R2 and T8 extracted,
joined at the instance pins. Each corner is timed in a session of its own.
Sign-off counts the clock sinks of one level at a time, so the figures below
are the only view of the tree across both levels.

Release run
-----------

The release run (``release.rst``) ran ``clock-check`` and ``xtalk-check`` in
``make checks`` on its layouts R3 and T10, after the top's clock stage had
begun to delay each partition's clock pin to the spine's mean (run T9). The
sections after this one record the first report, on R2 and T8, which found
the offset.

.. list-table:: ``clk`` in the release run, min / mean / max insertion delay (ps)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
   * - Spine registers (3,688)
     - 334.7 / 345.0 / 369.9
     - 247.4 / 254.1 / 271.7
     - 195.2 / 201.4 / 215.3
   * - Spine SRAMs (6)
     - 373.7 / 376.2 / 378.1
     - 272.3 / 274.6 / 276.5
     - 213.8 / 216.3 / 218.3
   * - ``u_partition_nw`` registers (1,810)
     - 340.4 / 345.4 / 364.5
     - 251.7 / 255.8 / 268.4
     - 200.3 / 203.9 / 212.7
   * - ``u_partition_ne`` registers
     - 340.5 / 345.5 / 364.6
     - 251.4 / 255.5 / 268.1
     - 199.4 / 203.0 / 211.8
   * - ``u_partition_sw`` registers
     - 343.2 / 348.2 / 367.3
     - 254.4 / 258.5 / 271.1
     - 203.3 / 206.9 / 215.7
   * - ``u_partition_se`` registers
     - 341.2 / 346.2 / 365.3
     - 252.3 / 256.4 / 269.0
     - 200.7 / 204.3 / 213.1
   * - Accumulator clock pins (8 macros)
     - 394.2 / 397.0 / 400.9
     - 288.4 / 291.4 / 295.4
     - 227.0 / 230.4 / 234.7
   * - ``pclk`` registers (85)
     - 141.5 / 142.9 / 145.7
     - 101.2 / 103.0 / 105.7
     - 78.3 / 80.6 / 83.1
   * - Skew over every ``clk`` sink
     - 66.2
     - 47.9
     - 39.5
   * - Partition registers less spine registers, mean
     - +0.4 to +3.2
     - +1.4 to +4.5
     - +1.6 to +5.5

The worst clock transition at a sink at the typical corner is 46.3 ps, at the
accumulators' ``rclk`` pins, against the limit of 60 ps. The overall skew
now runs from a spine register to the accumulators' write clock, which the
partition's own tree places about 50 ps after its registers.

The crosstalk bound of the release run, in functional mode, leaves setup
+4.8 ps at the slow corner with coupling counted twice, and hold +27.5 ps at
the slow corner and +3.6 ps at the fast corner with coupling left out; in
shift mode hold keeps +31.7 and +9.4 ps. No path fails it. ``xtalk-check``
is part of ``make checks``.

Clock tree
----------

``make clock-check`` reports every sink of ``clk``: the spine's registers,
the registers of each partition, and the clock pins of the 14 macros (the six
spine SRAMs have one each, and the eight accumulator macros have ``rclk`` and
``wclk``). The insertion delay of a sink is taken midway between its early
and late arrival, so that the 5% derates cancel. Clock gates are part of the
tree and are not counted as sinks.

.. list-table:: Insertion delay of ``clk``, min / mean / max (ps), and worst transition at the typical corner
   :header-rows: 1

   * - Sinks
     - Pins
     - Slow
     - Typical
     - Fast
     - Transition (ps)
   * - Spine registers
     - 3,688
     - 337.3 / 349.9 / 370.4
     - 242.1 / 252.6 / 266.1
     - 187.8 / 197.4 / 207.5
     - 30.8
   * - Spine SRAMs
     - 6
     - 374.2 / 377.1 / 379.7
     - 266.6 / 269.3 / 271.9
     - 205.8 / 208.7 / 211.4
     - 26.2
   * - ``u_partition_nw`` registers
     - 1,810
     - 304.5 / 309.5 / 328.6
     - 225.5 / 229.6 / 242.1
     - 180.2 / 183.7 / 192.5
     - 24.7
   * - ``u_partition_ne`` registers
     - 1,810
     - 300.4 / 305.4 / 324.6
     - 223.5 / 227.6 / 240.2
     - 179.1 / 182.7 / 191.5
     - 24.7
   * - ``u_partition_sw`` registers
     - 1,810
     - 292.9 / 297.9 / 317.0
     - 215.7 / 219.8 / 232.4
     - 171.6 / 175.2 / 184.0
     - 24.7
   * - ``u_partition_se`` registers
     - 1,810
     - 286.6 / 291.6 / 310.7
     - 209.2 / 213.3 / 225.9
     - 165.3 / 168.9 / 177.7
     - 24.7
   * - ``u_partition_nw`` accumulators
     - 4
     - 358.3 / 360.2 / 362.2
     - 262.5 / 264.4 / 266.4
     - 207.7 / 209.6 / 211.5
     - 46.3
   * - ``u_partition_ne`` accumulators
     - 4
     - 354.2 / 356.2 / 358.1
     - 260.5 / 262.5 / 264.5
     - 206.6 / 208.6 / 210.5
     - 46.3
   * - ``u_partition_sw`` accumulators
     - 4
     - 346.7 / 348.6 / 350.5
     - 252.7 / 254.7 / 256.6
     - 199.1 / 201.0 / 203.0
     - 46.3
   * - ``u_partition_se`` accumulators
     - 4
     - 340.4 / 342.3 / 344.3
     - 246.2 / 248.2 / 250.1
     - 192.8 / 194.8 / 196.7
     - 46.3
   * - ``pclk``, spine registers
     - 85
     - 78.1 / 79.4 / 104.9
     - 55.5 / 56.6 / 82.0
     - 42.9 / 44.1 / 68.7
     - 14.2

.. list-table:: Skew of ``clk`` (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - All sinks, latest less earliest
     - 93.1
     - 62.7
     - 46.2
   * - ``u_partition_nw`` registers less spine registers, mean
     - -40.4
     - -23.1
     - -13.7
   * - ``u_partition_ne``
     - -44.5
     - -25.0
     - -14.8
   * - ``u_partition_sw``
     - -52.1
     - -32.8
     - -22.3
   * - ``u_partition_se``
     - -58.3
     - -39.3
     - -28.6

The worst transition at a sink at the typical corner is 46.3 ps, at the
``rclk`` pin of the accumulator macros, within the 60 ps that sign-off holds
each level to, so the check passes:

.. code-block:: text

   flat_clock: transition worst 46.3 at u_partition_ne/u_accumulator1.u_sram/rclk, limit 60 at the typical corner
   flat_clock: result corner typical sinks 11035
   clock-check: PASS, every class of sinks clocked, transition within 60 ps at the typical corner

At the slow corner the same pins see 67.5 ps. No limit applies there, since
the constraints set no clock-path transition limit, but it is the first
place to look if one is added.

Every partition's registers are clocked before the spine's, by 40 to 58 ps
at the slow corner, and the southern pair the earliest. The overall skew spans the earliest register of
``u_partition_se`` and the scale banks. On the worst register paths across
the partition pins the skew works as follows (capture less launch insertion
delay, slack in ps):

.. list-table:: Worst register paths across the partition pins
   :header-rows: 1

   * - Instance
     - Into the partition, setup at slow
     - Out of the partition, setup at slow
     - Into the partition, hold at fast
     - Out of the partition, hold at fast
   * - ``u_partition_nw``
     - -41.2, slack 435.8
     - +5.6, slack 458.5
     - -12.0, slack 100.3
     - +12.3, slack 51.0
   * - ``u_partition_ne``
     - -59.2, slack 459.6
     - +9.7, slack 484.2
     - -12.1, slack 105.1
     - +12.4, slack 43.3
   * - ``u_partition_sw``
     - -66.7, slack 437.4
     - +17.2, slack 585.7
     - -13.1, slack 81.7
     - +16.7, slack 48.4
   * - ``u_partition_se``
     - -73.0, slack 395.4
     - +23.5, slack 591.8
     - -19.0, slack 91.4
     - +23.5, slack 50.1

The worst setup path out of each partition runs through its ``scan_out``
pins to ``u_partition_sw/u_accumulator0.bist_check``, since the timer checks
the scan links in functional mode too. The early partition clock costs setup
on the broadcast and reset paths into the partitions, which have hundreds of
ps to spare, and hold on the drain data out of them (``drain_data`` into
``u_drain_collector``), which keeps 43 ps or more at the fast corner. The
partition budgets below show the same offset against the budget on
``drain_data``.

Crosstalk bound
---------------

No crosstalk analysis was run, and the figures here are only a bound. The script that joins the parasitics grounds
every coupling capacitor at its own net, at one times its value. ``make
xtalk-check`` joins them again at two times for setup, as if every neighbour
switched against every path at once, and at zero for hold, as if every
neighbour switched with it. Clock nets are scaled alike on the launch and the
capture side, so the bound does not cover a neighbour that slows one branch
of the tree while it speeds another. Coupling makes up 49% of the wire
capacitance in the flat SPEF (56.8 of 115.3 pF).

.. list-table:: Worst slack with coupling scaled (ps), functional mode unless named
   :header-rows: 1

   * - Check
     - Coupling at one time
     - Bound
   * - Setup, slow, coupling twice
     - +29.3
     - +4.7
   * - Hold, slow, no coupling
     - +26.8
     - +21.9
   * - Hold, fast, no coupling
     - +5.4
     - +0.6
   * - Setup, slow, coupling twice, shift
     - +5,020.3
     - +5,004.6
   * - Hold, slow, no coupling, shift
     - +37.3
     - +35.2
   * - Hold, fast, no coupling, shift
     - +12.5
     - +9.4

The first column is taken from the run record Project checks at sign-off,
on the same layouts and parasitics, and was not run again here. No path
fails the bound:

.. code-block:: text

   xtalk-check: setup func slow coupling 2 slack 4.7
   xtalk-check: hold func slow coupling 0 slack 21.9
   xtalk-check: hold func fast coupling 0 slack 0.6
   xtalk-check: PASS, setup with coupling at 2 times and hold with coupling at 0 times in func shift

The worst setup path stays inside the partitions,
in every lane's sum stage:

.. code-block:: text

   Startpoint: u_partition_nw/g_lane[0].u_lane.phase0_product[1][15]$_DFF_P_
   Endpoint: u_partition_nw/g_lane[0].u_lane.sum_magnitude[26]$_DFF_P_
             4.7   slack (MET)

The broadcast, drain and scale paths of the top are not among the worst
three of any group. The worst hold path at the fast corner is the one that
the sign-off record already names, from ``load_data`` into the load port
register, whose input delay counts from a partition register in the flat
view:

.. code-block:: text

   Startpoint: load_data[50] (input port clocked by clk)
   Endpoint: u_load_port.offer_data[50]$_DFF_P_
             0.6   slack (MET)

Mbist mode has the same constraints as functional mode and was not run again.
``xtalk-check`` takes six timer sessions, about 15 minutes, and has since
joined ``make checks``.

Partition budgets
-----------------

``make budget-report`` measures each partition pin group against its budget,
in functional mode, setup at the slow corner and hold at the fast one. The
table and its definitions stand in the Partition interface, section
Port budgets in the flat design. Every group meets its setup budget with
150 ps or more to spare. Two groups use more than their hold budget:

- ``drain_data`` of all four instances, by 17.5 to 30.2 ps at the fast corner,
- ``bist_fail`` of ``u_partition_sw`` and ``u_partition_se``, by 1.9 and
  8.5 ps.

Both come from the early partition clock above. The capture registers at the
top are clocked after the partition's registers, so the top needs the
partition's outputs to hold for up to 38 ps after its clock, while the
partition's constraints promise only the 8 ps of hold uncertainty (a minimum
output delay of 0). The flat design still meets hold on these paths (43 ps
or more on ``drain_data``), because the partition's registers take longer
than that from clock to output, but nothing in the partition's constraints
holds that margin. The top's tree balance was changed in run T9; in the
release run ``drain_data`` still needs 14 to 20 ps more than the budget, as
the Partition interface, section Port budgets in the flat design, records.

Not checked
-----------

- Clock figures are for functional mode only. Shift and mbist modes were not
  reported.
- The crosstalk bound is no crosstalk analysis. Mbist mode was not run.
- Budgets are for functional mode only. Scan pins are reported in functional
  mode, where ``scan_en`` is held low.
- The kit has one set of extraction rules, so the three corners read the same
  parasitics.
