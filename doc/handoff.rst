Ilorin-MXU integration notes
============================

Ilorin-MXU is delivered as one hard block, ``mxu_top``, a 272.916 x 186.300
um rectangle that holds the spine and four placed copies of the hardened
``mxu_partition``. Its signals use M1 to M7, and its supply mesh is on M8 and
M9. These notes tell you how to place it in the core, feed it, clock it, test
it and time it. The block is release 1.4. Its 900 MHz top is that of
release 1.3, the top of release 1.2 with ECO 1, which makes the load and
drain ports full rate (Ilorin-MXU interface, sections Load port, Drain port
and Rates), and a 1 GHz speed grade of it takes the same slot (section 1 GHz
speed grade below). Figures come from the release run of release 1.4, whose
900 MHz layouts R6 (partition) and E1 (ECO'd top) equal release 1.3's and
gave SIGNOFF PASS, and from the hand-off sets built in the same run (run
record "Release run of release 1.4"), unless a figure names another run. The top's files are those of the ECO'd top. Its ports, pins, outline
and supply are those of release 1.2, and sign-off's frozen check holds
every release 1.2 cell that the ECO kept where it stood.

Hand-off set
------------

You build the set with ``make handoff`` after ``make signoff``. It takes the
routed layouts and the sign-off runs as they stand and never reruns a layout
stage. It stops when any input is missing. ``HANDOFF=DIR`` puts the set
elsewhere than ``build/handoff``. Each level has a folder of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the four partitions merged in. The SRAMs stay empty cells.
   * - ``LEVEL.lef``
     - Abstract with pins and routing blockages.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, written one corner a session from the routed layout.
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - Routed netlist, without and with supply pins.
   * - ``LEVEL.def``
     - Routed DEF.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics extracted by sign-off. The kit has one set of extraction rules, so the three files are equal.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``mbist``, ``shift``) at each corner (``SS``, ``TT``, ``FF``), read back against sign-off's timing of that mode and corner.
   * - ``LEVEL_netlist_proof.txt``
     - Proof that both routed netlists equal the netlist that sign-off judged, and that every supply pin is on its rail.
   * - ``LEVEL_scan.txt``
     - Scan chains, traced in the routed netlist.
   * - ``LEVEL.pins``
     - Pin order along each edge.
   * - ``LEVEL_view_compare.txt``
     - The level's Liberty placed as one cell in a wrapper and timed with the level's port constraints in each mode at each corner, against the routed level timed on sign-off's parasitics, by port group.
   * - ``MANIFEST.tsv``
     - Size and SHA-256 of every file, the commit, and the verdict of each sign-off run.

The manifest marks each file that equals an input that sign-off judged. The
constraints files source nothing and name no path of the build machine. Their
port budgets refer to the register clock pin inside the block that sign-off
picks at that corner, so they serve for timing the block from its own
netlist, one corner at a time. At the core you time the block from its
Liberty.

Outline and pins
----------------

The die is 272.916 x 186.300 um (T14). The pin order is listed in
``doc/mxu_top.pins``, written from the routed DEF by ``scripts/pin_order.py``
(``mxu_top.pins`` in the hand-off set is the same list). All pins are on
M5. The core ports (``uop_*``, ``load_*``, ``drain_*``, ``clk`` and
``rst_n``) lie on the north edge within the spine's width. ``pclk``,
``presetn``, APB, scan, ``test_mode`` and BIST ports lie on the south edge.
Each core port is registered next to its pin, inside a 10 um strip below the
north edge.

Supply
------

The block has one supply, VDD and VSS, fed from the core's bumps onto its M9
straps. The drop analysis of T14 assumes this feed:

- bumps are 16 um pads on a 50 um pitch for each rail, in rows 50 um apart
  from y = 25 um, VSS from x = 25 um and VDD from x = 50 um;
- each bump feeds the M9 straps of its rail that lie wholly beneath it, at
  the pad's middle and 7.5 um to either side;
- M9 straps are 1.6 um wide on a 6.4 um pitch, the first VDD strap at
  x = 6.28 um and the first VSS strap at x = 3.08 um. M8 straps are 1.6 um
  wide on a 12 um pitch.

The exact source points are listed under ``[power]`` in the top's sign-off
configuration. For the drop analysis each 64x256 and 128x64 SRAM draws 3 mW
and each 256x32 SRAM 1.5 mW. Static drop was 1.62% on VDD and 1.49% on VSS at
the ECO'd top (E1, as on T14) and 0.28% on VDD and 0.30% on VSS in the
partition (R6), against shares of 1.9% and 0.6% of the 2.5% limit, so the
flat bound is 1.90% and 1.79%. If
your bumps sit elsewhere, the top's figure no longer holds and the drop must
be analysed again.

Monitor keep-out
----------------

Your droop and temperature monitor goes in the spine at x = 125.96 to 146.96
um and y = 51.60 to 72.60 um (T14 floorplan). This 21 x 21 um square is the
15 um monitor with its 3 um halo. The block puts no cells, no M1 to M5
signal routing and no supply metal below M6 in it. M6 and M7 signals and
the M8 and M9 supply straps pass over it, so you can reach the monitor only
on M1 to M5.

Clocks
------

``clk`` enters on the north edge and ``pclk`` on the south edge. Each drives
its own tree inside the block, and the partitions' clock pins are balanced
into the ``clk`` tree. Your tree treats each clock pin as a single sink and
balances it so that the mean arrival at the block's registers meets your
own registers. That mean, counted from an ideal edge at the pin and taken
midway between the early and late arrival, is what the Liberty gives as both
its ``min_clock_tree_path`` and its ``max_clock_tree_path`` at an ideal input
slew, and what the latency file written with each view holds.

.. list-table:: Mean clock arrival at the spine's registers from an ideal edge at the pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Timing view (E1)
     - Flat clock report (E1)
     - Spread in the flat report
   * - ``clk``
     - SS
     - 280.4
     - 280.4
     - 48.6
   * - ``clk``
     - TT
     - 206.7
     - 206.7
     - 42.2
   * - ``clk``
     - FF
     - 164.7
     - 164.6
     - 39.5
   * - ``pclk``
     - SS
     - 67.0
     - 67.0
     - 30.2
   * - ``pclk``
     - TT
     - 48.2
     - 48.2
     - 30.4
   * - ``pclk``
     - FF
     - 38.2
     - 38.1
     - 29.5

The views and the flat report read the same parasitics, as sign-off extracts
them, and agree within 0.1 ps. The ``clk`` figures cover the spine's 4,723
registers, the ECO's 1,036 new ones among them. The partitions' registers
are balanced to them, from 2.6 ps earlier to 2.7 ps later at SS (E1). The
ECO's four new FIFO entries hang on trees of their own below their clock
gates, and at SS the earliest and latest registers of the spine are two of
theirs, so the spread grew from 32.3 ps (release 1.2, SS) to 48.6 ps. These
figures replace the release 1.0 table, which counted the driving cell that
the top's constraints put on ``clk`` and so read about 15 ps later.

Port budgets
------------

Every budget is counted from the clock edge as it arrives at the block's
registers (their mean arrival above), not from the clock pin. Your logic
that drives or takes a port must therefore see the same clock arrival as the
block's registers, within the spread above. The top's constraints assume a
``BUFx2_ASAP7_75t_L`` driver on every input and a 5 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the block's side
   * - ``uop_valid``, ``uop_data``, ``load_valid``, ``load_addr``, ``load_data``, ``drain_ready``
     - ``clk``
     - input arrives by 450 ps
   * - ``uop_ready``, ``load_ready``, ``drain_valid``, ``drain_data``, ``drain_last``
     - ``clk``
     - output valid 500 ps before the next edge
   * - APB inputs
     - ``pclk``
     - input arrives by 4.5 ns (45% of the period)
   * - APB outputs, ``bist_done``, ``bist_fail``
     - ``pclk``
     - output valid 4.5 ns before the next edge
   * - ``scan_en``, ``test_mode``, ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk``
     - 20% of the period (222 ps in func and mbist, 2 ns in shift)
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 20% of the period (2 ns)
   * - ``rst_n``, ``presetn``
     - none
     - at most 1.111 ns from the pin to the reset synchronizers

Hold is met with the inputs changing at the clock edge (0 ps minimum input
delay) and the outputs taken at the edge.

The partition's own budgets, which its views and stand-alone constraints
carry, are given in the partition interface (Partition interface, section
"Port budgets in the flat design"). Its inputs arrive by 60% of the period
and its outputs leave by 40%. For hold it promises its outputs for 8 ps
after its clock, ``drain_data`` for 40, 60 and 80 ps at FF, TT and SS, and
it expects the inputs that the spine drives from its registers no earlier
than a budget after its clock: ``op_*`` 35, 50 and 80 ps, the drain request
40, 60 and 90 ps, the BIST controls 60, 85 and 130 ps and ``rst_n`` 95,
130 and 200 ps at FF, TT and SS, the scan inputs 0 ps. A level above that
places the partition must deliver these; the top's timing through the views
checks it, and ``make budget-report`` measures it in the flat design.

Resets
------

Both resets are active low and asynchronous at the pins. Each must stay low
for at least 40 ns, so that every clock, pipeline and handshake it must
clear has seen it. The logic behind a reset enters reset at the third rising
edge of its own clock after the pin falls, and leaves it at the third edge
after the pin rises. While the core domain is in reset, ``uop_ready``,
``load_ready`` and ``drain_valid`` are low, and while the APB domain is in
reset, ``apb_pready`` is low. The effect of each reset alone is specified in
the interface guide (Ilorin-MXU interface, section "Clocks and resets").

Memory BIST
-----------

One BIST session tests all 14 SRAMs at once with March C- at the core clock.
You run it through three APB registers: BIST_CONTROL (0x010), BIST_STATUS
(0x014) and BIST_RESULT (0x018). Their fields and the bit order of
BIST_RESULT are specified in the interface guide (Ilorin-MXU interface,
sections "APB registers" and "BIST").

To run a session:

1. Make sure that STATUS.CORE_RESET is 0 and that no micro-op, load or drain
   is in flight (STATUS.IDLE is 1).
2. Write 1 to BIST_CONTROL.START.
3. Wait for BIST_STATUS.DONE, or for ``bist_done`` to rise.
4. Read BIST_STATUS. REFUSED means that the unit was not idle and nothing
   was tested. ABORTED means that a core reset ended the session.
   Otherwise FAIL is the OR of the fail bits in BIST_RESULT.

A session lasts 2,646 ``clk`` cycles, counted from the APB write that starts
it to the rise of ``bist_done``, as the interface guide defines it, against
the limit of 20,000. The testbench run ``+test=bist`` and the BIST check on
the routed flat netlist both measure that figure. While
the session runs, ``uop_ready`` and ``load_ready`` stay low. Afterwards every
SRAM word reads zero, so you must load the banks again before the next MMA.

Scan
----

The block has 48 chains. Chains 0 to 31 pass straight through the
partitions, eight to each of ``u_partition_nw``, ``u_partition_ne``,
``u_partition_sw`` and ``u_partition_se`` in that order. Chains 32 to 46 run
through the spine's ``clk`` registers, and chain 47 through its ``pclk``
registers.

.. list-table:: Chains (hand-off run)
   :header-rows: 1

   * - Chains
     - Clock
     - Cells
   * - 0 to 31
     - ``clk``
     - 226 or 227
   * - 32 to 46
     - ``clk``
     - 246 to 350 (the ECO's new flops included)
   * - 47
     - ``pclk``
     - 85

``mxu_top_scan.txt`` lists every chain with its ports, clock, length and
cell order, with the partitions' cells under each instance name. The scan
cells have an inverted output only, so the file also gives each cell's
polarity from ``scan_in``. To shift, hold ``scan_en`` and ``test_mode`` high
and run both clocks at 10 ns. ``test_mode`` passes the reset pins straight
through their synchronizers, and ``scan_en`` opens every clock gate and
keeps every SRAM inert. In functional and BIST operation both must be held
low.

Timing views
------------

The Liberty views are written from the routed layout, one corner a session,
from the top's constraints without the input driving cell, because your
timer counts its own driver into every arc. They are written in the flow's
mode, which leaves ``scan_en`` and ``test_mode`` free, so the arcs cover the
functional and the shift paths together.

Every delay and constraint arc of both levels' views holds the sign-off
derates: 5% early and late on cells and nets, and 10% on the SRAMs, which
have only a typical view. Set the derate of the block's cell to 1.0 where
you place it (``set_timing_derate -early -cell_delay 1.0`` and ``-late``
alike on the lib cell), or your OCV counts twice. The top does the same for
its partitions. The header of each view says so. The release 1.0 views held
no derate on their clock-to-output arcs.

The views are timed on the same parasitics as sign-off's: each routed level
is extracted for its views with the kit's rules and the platform's via
resistances, which gives sign-off's parasitics net for net. The router's own
extraction, on which the release 1.0 views were written, holds about 10%
more capacitance. The router also times each input of a cell on its own arc
while it writes the views, as sign-off's timer does.

``LEVEL_view_compare.txt`` shows how the views time where you will use
them. Each level's Liberty is placed as one cell in a wrapper netlist and
timed with the level's own port constraints in ``func``, ``mbist`` and
``shift`` at SS, TT and FF, with 1.0 on the cell. The routed level is timed
with the same constraints on sign-off's parasitics, and each port group's
worst difference is listed: setup and hold at inputs, the late and early
clock-to-output delay at outputs. A group beyond 5 ps would be a finding.
In the release run every group of the partition agrees within 0.4 ps and
every group of the ECO'd top within 0.8 ps, with no finding (R6, E1).

1 GHz speed grade
-----------------

The 1 GHz grade is the same unit built for a 1.0 ns ``clk`` as a block of
its own, for the core's faster bin. It takes the same slot in the core's
floorplan: its outline, pins, pin order, supply bumps and monitor keep-out
are those of release 1.3's ``mxu_top``, and sign-off's frozen check holds
its pins, pin order and outline to that layout (run GT1). The module names
stay ``mxu_top`` and ``mxu_partition``, so the grade's files stand in for
the 900 MHz files one for one. Its function and every cycle count are those
of release 1.3, apart from the BIST session, which takes 2,650 ``clk``
cycles because its ``pclk`` part holds more cycles at 1.0 ns (Ilorin-MXU
interface, section BIST).

``make handoff`` builds the grade's set in ``build/handoff-1ghz`` after the
900 MHz set, with the same files, checks and manifest; ``HANDOFF_1GHZ=DIR``
puts it elsewhere. On main the set's top is the grade's top after ECO 2
(``mxu_top_1ghz_eco2``), whose ID reads 0x4D580002 and whose CONTROL bit 1
is LOAD_ENABLE (Ilorin-MXU interface, section Load enable (ECO 2)). It has
the cells, pins, pin order and outline of the grade's base and differs
from it in metal and vias only, so the pins and outline in its LEF stay
those of the base, while its GDS, netlists, parasitics and timing views
are new. Both levels of the grade hold spare cells for later changes
of this kind: groups of gates whose inputs a ``TIELOx1`` holds and whose
outputs are open, and scan flops on their chains. They count in every
figure of the set as the other cells do, and the netlists list them by
their ``spare_`` names. Every group of the views agrees with the routed levels
within 0.4 ps (partition) and 0.7 ps (top), and every constraints file reads
back within 1 ps of sign-off.

The core's port delays are the same in nanoseconds: inputs 450 ps after
``clk`` and outputs 500 ps before it. At 1.0 ns this leaves the block 550
and 500 ps, 111 ps less than at 900 MHz on the inputs. APB stays at 45% of
its 10 ns period and scan shift at 100 MHz.

.. list-table:: 1 GHz grade, mean clock arrival at the spine's registers from an ideal edge at the pin (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, timing view
     - 278.9
     - 206.0
     - 164.5
   * - ``clk``, spread in the flat clock report
     - 56.4
     - 42.8
     - 34.4
   * - ``pclk``, timing view
     - 80.7
     - 61.6
     - 50.9

The partitions' registers are balanced to the spine's, 4.6 to 9.9 ps later
at SS. The spread of ``clk`` is wider than in release 1.3 (48.6 ps at SS)
because the load port's 256 data registers are clocked one level of the
tree early, on purpose, for the hold of their inputs; the earliest sink is
one of them and the latest a bank's clock pin.

Known limits of the grade, beyond those above:

- The partition uses 29.5% SLVT cells against the 35% limit, and leaks
  0.33 mW against 0.28 mW at 900 MHz (sign-off's power corner).
- The partitions' ``drain_data`` hold need at the fast corner is 32.3 ps
  against the 40 ps promise, and the spine delivers ``op_*`` 8.6 ps beyond
  its 35 ps budget (Partition interface, section 1 GHz speed grade).
- The load port's inputs take 255 hold buffers and 233 of their port
  buffers are the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
  900 MHz levels bar. Sign-off's DRC passed with them.
- The crosstalk bound reads +14.2 ps of setup at SS and +1.1 ps of hold at
  FF, the hold on a scan step out of the early-clocked load port registers.

Known limits
------------

- The SRAM views are typical only. Timing through them carries a 10% derate
  in place of slow and fast views, so every figure that passes through an
  SRAM is an estimate (R6, E1).
- Crosstalk is bounded, not analysed. The router's repair against it is
  turned off at the top, where it had added 27,293 buffers without any limit
  asking for it (run T2). Flat timing with every coupling capacitor counted
  twice for setup and not at all for hold leaves +21.8 ps of setup at the slow
  corner and +0.6 ps of hold at the fast corner on the ECO'd top (release
  run). The layout's
  hold margins were set from this bound (Implementation plan, section Timing
  budgets), and it is the tightest of the project's checks.
- The partitions promise ``drain_data`` held 40 ps after their clock at the
  fast corner and 80 ps at the slow one. The ECO'd drain collector needs up
  to 27.8 ps and 58.5 ps (E1; release 1.2: 24.5 ps and 50.7 ps), so 12.2 ps
  is left at the fast corner. The partitions expect their inputs no earlier
  than their hold budgets (Port budgets above); the spine meets them with at
  least 14.5 ps to spare at the fast corner (E1).
- The micro-op port takes at most one transfer in three cycles, because its
  ready is decided from the registered offer. Since ECO 1 the load port
  takes one element beat a cycle and a DRAIN sends one beat a cycle
  (Ilorin-MXU interface, section "Rates").
- The views of release 1.0 differed from the top's own timing by more than
  5 ps in 41 of 78 group figures, for the missing derates, the router's
  extraction and a table lookup that left out each output pin's own wire
  (run record Hand-off set). Their causes are fixed, and the views of
  release 1.3 agree with the routed levels within 0.8 ps in every group.
- The views cover the SS, TT and FF corners of the kit at one voltage and
  temperature each, and the SRAMs inside them have typical views only.
- The SPEF files of the three corners are equal, since the kit has one set
  of extraction rules.
