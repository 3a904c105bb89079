Timing views, drain hold budget and hold buffers (R4, T11)
=========================================================

Runs R4 and T11 rebuild both levels from the release 1.0 scripts with three
changes, and both gave SIGNOFF PASS in whole runs, recorded in
``signoff.csv``. The RTL is unchanged. Synthesis of the top gave 10,506
cells against 10,514, because its constraints changed.

Derates in the views
--------------------

The router's timing model leaves every derate out of the clock-to-output
arcs it writes, while its setup and hold arcs keep them. A view of the
partition written with every derate removed had the same clock-to-output
tables to the last digit, and setup and hold arcs 12 to 19 ps smaller at the
slow corner. A core that applied its own OCV to such a view would derate the
clock-to-output arcs once and the constraint arcs twice.

The abstract stage now measures each output's arrival with and without the
derates and scales its clock-to-output tables by that factor, so every arc
holds the sign-off derates. In the partition the factors are exactly 1.05
late and 0.95 early. In the top they are too, apart from 47 ``scan_out``
ports whose paths pass through the partitions, whose arcs already hold
theirs (1.013 to 1.050 late). The top's constraints set the partition's
derate to 1.0, so its timing through the views is unchanged, and its sign-off
configuration gives the reason (``depth_derates``).

Clock tree paths
----------------

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` gave the
earliest and latest register, 204.5 ps for the latest at the slow corner in
the partition against a mean of 150.3 ps. The top's tree balances a
partition's clock pin by that path, so it left the partitions' registers 40
to 58 ps early (T8), and two delay buffers on each pin brought them back
(T9). Both paths now give the mean arrival midway between early and late,
which the latency file also holds.

.. code-block:: text

   T10  u_partition_*_clock_delay1, _clock_delay2 (8 delay buffers in the routed netlist)
   T11  clock: u_partition_ne registers -6.2 ps from the spine's mean after 0 delay buffers
   T11  clock: u_partition_nw registers -6.3 ps from the spine's mean after 0 delay buffers
   T11  clock: u_partition_se registers -2.2 ps from the spine's mean after 0 delay buffers
   T11  clock: u_partition_sw registers 1.3 ps from the spine's mean after 0 delay buffers

The tree is also shorter: the top's ``clk`` insertion from an ideal edge at
its pin fell from 330.1 to 272.9 ps at the slow corner (latency files of the
top's views).

Drain hold budget
-----------------

The partition's constraints now hold ``drain_data`` 40 ps after the
partition's mean clock at the fast corner and 80 ps at the slow one, derived
in the plan (section Timing budgets). The partition met both without further
repair. The flat budget report of T11 puts the drain collector's need at:

.. code-block:: text

   hold drain_data u_partition_nw output pins 64 time 34.9 budget 40.0 slack 5.1 at drain_data[52]
   hold drain_data u_partition_ne output pins 64 time 32.7 budget 40.0 slack 7.3 at drain_data[8]
   hold drain_data u_partition_sw output pins 64 time 18.9 budget 40.0 slack 21.1 at drain_data[52]
   hold drain_data u_partition_se output pins 64 time 29.2 budget 40.0 slack 10.8 at drain_data[27]

and 28.4 to 62.9 ps at the slow corner, within its 80 ps. A first report
charged the slow corner the fast figure of 40 ps and showed three groups over
it, which is why the budget is now set at each corner.

Hold buffers
------------

The table counts the hold buffers of each routed netlist by the path they
delay (``scripts/hold_buffers.py``). The categories of the earlier table in
``top-route.rst`` came from another grouping, so T10 is counted again here.

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - Path
     - R3
     - R4
     - T10
     - T11
   * - Scan shift (flop to scan input)
     - 129
     - 111
     - 1,197
     - 1,132
   * - Input ports to their registers
     - 484
     - 489
     - 892
     - 929
   * - Partition outputs to spine registers
     - n/a
     - n/a
     - 166
     - 0
   * - Paths to and from SRAM macros
     - 8
     - 11
     - 52
     - 38
   * - Register to register
     - 311
     - 335
     - 161
     - 226
   * - Hold buffers in all
     - 932
     - 946
     - 2,468
     - 2,325
   * - Cells
     - 22,944
     - 22,951
     - 18,935
     - 18,549

The 166 buffers on the partitions' outputs went, because the partitions'
registers no longer run 7 to 10 ps before the spine's behind delay buffers.
The buffers on input ports stay, since each input may change at the clock
edge (0 ps minimum input delay) and its register needs its hold time and the
8 ps uncertainty after it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 / T10
     - R4 / T11
   * - Setup, sign-off (ps)
     - +29.3 / +209.8
     - +36.0 / +226.3
   * - Hold, sign-off (ps)
     - +7.5 / +9.6
     - +7.2 / +9.5
   * - Power, top (mW)
     - 134.1
     - 134.0
   * - Flat hold, func and shift at FF (ps)
     - +7.5, +10.5 (shift with the kit's gate views)
     - +7.2, +7.2 (shift with sign-off's views; +12.3 with the kit's)
   * - Crosstalk bound, setup at SS and hold at FF (ps)
     - +4.8, +3.6
     - +7.4, +4.7

The global route of T11 ends with no overflow. As in T10, the incremental
route after repair leaves gcell edges over their adjusted capacity, now three
edges by one track each (all with free tracks), below the scale banks near
x = 128 to 144 um, y = 147 um. Detailed routing leaves no violation.
