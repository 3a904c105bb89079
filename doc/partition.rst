Partition interface
===================

``mxu_partition`` is placed four times at the top. Partition p computes row
4i + p of every 4x4 output sub-block (i, j), and its lane l computes column
4j + l. The instances are ``u_partition_nw`` (p = 0), ``u_partition_ne``
(p = 1), ``u_partition_sw`` (p = 2) and ``u_partition_se`` (p = 3).

Every input is registered in the partition next to its pin, and every output
comes straight from a register. All ports are on ``clk`` and lie on the
spine-facing edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, already synchronized to ``clk`` by the spine.
   * - ``op_valid``
     - in
     - An operand beat is on the ``op_`` ports.
   * - ``op_phase``
     - in
     - 0 for K values 0 to 3 of the octet, 1 for K values 4 to 7. A sub-block always arrives as phase 0 then phase 1 in consecutive cycles.
   * - ``op_tile``
     - in
     - Accumulator tile.
   * - ``op_zero``
     - in
     - Take +0.0 as the old accumulator value for this sub-block.
   * - ``op_index[5:0]``
     - in
     - Sub-block 8i + j.
   * - ``op_a_format[1:0]``, ``op_b_format[1:0]``
     - in
     - Element formats.
   * - ``op_a_elements[31:0]``
     - in
     - A[4i + p][8o + 4 x phase + k] in bits 8k + 7 : 8k, k = 0..3.
   * - ``op_b_elements[127:0]``
     - in
     - B[8o + 4 x phase + k][4j + l] in bits 32l + 8k + 7 : 32l + 8k.
   * - ``op_a_scale[7:0]``
     - in
     - E8M0 scale of row 4i + p for the octet's K-block.
   * - ``op_b_scale[31:0]``
     - in
     - E8M0 scale of column 4j + l in bits 8l + 7 : 8l.
   * - ``drain_read``
     - in
     - Read one accumulator word for the drain.
   * - ``drain_tile``
     - in
     - Tile to read.
   * - ``drain_addr[6:0]``
     - in
     - Word address 2 x (8i + j) + h.
   * - ``drain_data[63:0]``
     - out
     - The word: lane 2h in bits 31:0, lane 2h + 1 in bits 63:32.
   * - ``bist_enable``
     - in
     - A BIST session owns the accumulator macros.
   * - ``bist_clear``
     - in
     - Clear both sticky fail bits.
   * - ``bist_write``, ``bist_read``
     - in
     - March operation on both macros at ``bist_addr``.
   * - ``bist_data``
     - in
     - Data background: written to every bit, and expected on every bit of a read.
   * - ``bist_addr[7:0]``
     - in
     - March address. Operations at addresses 128 and above are ignored by these 128-word macros.
   * - ``bist_fail[1:0]``
     - out
     - Sticky fail bit of ``u_accumulator0`` (bit 0) and ``u_accumulator1`` (bit 1).
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains.

Accumulator layout
------------------

``u_accumulator0`` holds the partition's quarter of tile 0 and
``u_accumulator1`` that of tile 1. Word 2 x (8i + j) + h holds the values of
lanes 2h (bits 31:0) and 2h + 1 (bits 63:32) for sub-block (i, j).

Timing contract
---------------

Cycle n is the cycle in which a beat is present on the partition's input
pins, that is, the cycle after the clock edge that launches it. A write in
cycle m means that the macro's write enable is high in cycle m, so that the
word is written at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Write of word h = 0 of a sub-block whose phase-1 beat is at the pins in cycle n
     - n + 6 (``ACC_WRITE_LATENCY``)
   * - Write of word h = 1 of that sub-block
     - n + 7
   * - ``drain_data`` for a ``drain_read`` at the pins in cycle n
     - n + 3 (``DRAIN_READ_LATENCY``)
   * - Sticky fail bit set by a failing read at the pins in cycle n
     - by n + 4 (``BIST_COMPARE_LATENCY``)

An assertion in the partition checks the write latency of every sub-block.
The spine's own assertion bounds the cycles from a micro-op's acceptance to
its first phase-1 beat at the pins of ``u_partition_sw`` and
``u_partition_se`` by 16 - 6 - 1 = 9 (``FIRST_BEAT_LIMIT``), and the two
together keep the first accumulator write at or before the 16th edge after
the acceptance edge.

A drain read and a pass never use the same macro in one cycle, because the
spine drains only a tile on which no pass is writing.

Port budgets in the flat design
-------------------------------

Every port has the budget that the plan sets (section Timing budgets): an
input arrives by 60% of the ``clk`` period and an output leaves by 40%. The
partition's constraints state it as a port delay of 60% of the period
(667 ps at 900 MHz, 600 ps in the 1 GHz speed grade) outside the partition,
counted from the mean clock arrival at the
partition's registers, with the setup uncertainty of 35 ps charged to the
partition's own side. For hold the partition promises its outputs for the
8 ps of hold uncertainty after its clock, apart from ``drain_data`` (40 ps
at the fast corner, 60 at the typical one and 80 at the slow one). It
expects the inputs that the spine drives from its registers no earlier than
a hold budget after its clock, set at each corner (Implementation plan,
section Timing budgets), and the scan inputs no earlier than the clock:

.. list-table:: Input hold budgets (ps after the partition's clock)
   :header-rows: 1

   * - Pins
     - Fast
     - Typical
     - Slow
   * - ``op_*``
     - 35
     - 50
     - 80
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - 40
     - 60
     - 90
   * - ``bist_enable``, ``bist_clear``, ``bist_write``, ``bist_read``, ``bist_data``, ``bist_addr``
     - 60
     - 85
     - 130
   * - ``rst_n``
     - 95
     - 130
     - 200
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0
     - 0
     - 0

The partition's constraints set these by sign-off corner; its sign-off
configuration bounds each group's minimum input delay by its slow figure.

In the flat design each pin is measured against that budget, with times
counted from the mean arrival of ``clk`` at the instance's registers (late
for setup, early for hold, accumulator macros left out):

.. list-table::
   :header-rows: 1

   * - Check
     - Pin
     - Figure
     - Budget
   * - Setup
     - input
     - latest arrival
     - at most 667 ps
   * - Setup
     - output
     - earliest required time
     - at least 409 ps (40% of the period less the setup uncertainty)
   * - Hold
     - input
     - earliest arrival
     - at least the group's hold budget at that corner (0 ps for the scan inputs)
   * - Hold
     - output
     - latest hold requirement
     - at most 8 ps

A pin is read at the cell pins just inside the partition, so the short
partition wire between the pin and its first cell counts on the top's side.
``make budget-report`` writes the figures, and the tables below give the
worst pin of each group at each instance, with its slack to the budget in
parentheses. They come from the routed layouts of the release 1.3 run (R6 and
the ECO'd top E1) with their sign-off parasitics, in functional mode, where
``scan_en`` and ``test_mode`` are constant and untimed. Hold is given at every corner, since the input
budgets are set at each.

.. list-table:: Setup at the slow corner (ps)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - ``u_partition_nw``
     - ``u_partition_ne``
     - ``u_partition_sw``
     - ``u_partition_se``
   * - ``op_*``
     - arrival at most 667
     - 453.6 (+213.0)
     - 390.2 (+276.4)
     - 316.8 (+349.8)
     - 297.1 (+369.5)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at most 667
     - 370.7 (+295.9)
     - 370.1 (+296.5)
     - 222.7 (+443.9)
     - 222.3 (+444.3)
   * - ``bist_*`` inputs
     - arrival at most 667
     - 383.7 (+282.9)
     - 394.1 (+272.5)
     - 448.5 (+218.1)
     - 392.0 (+274.6)
   * - ``rst_n``
     - arrival at most 667
     - 392.1 (+274.5)
     - 387.9 (+278.7)
     - 451.0 (+215.6)
     - 451.6 (+215.0)
   * - ``scan_in``
     - arrival at most 667
     - 383.0 (+283.6)
     - 365.8 (+300.8)
     - 263.4 (+403.2)
     - 262.4 (+404.2)
   * - ``drain_data``
     - required at least 409
     - 915.7 (+506.3)
     - 907.7 (+498.3)
     - 990.7 (+581.3)
     - 996.0 (+586.6)
   * - ``bist_fail``
     - required at least 409
     - 883.6 (+474.2)
     - 820.4 (+411.0)
     - 920.1 (+510.7)
     - 920.4 (+511.0)
   * - ``scan_out``
     - required at least 409
     - 706.9 (+297.5)
     - 677.1 (+267.7)
     - 804.0 (+394.6)
     - 801.9 (+392.5)

.. list-table:: Hold at the fast corner (ps)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - ``u_partition_nw``
     - ``u_partition_ne``
     - ``u_partition_sw``
     - ``u_partition_se``
   * - ``op_*``
     - arrival at least 35
     - 57.8 (+22.8)
     - 59.8 (+24.8)
     - 49.5 (+14.5)
     - 54.0 (+19.0)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 40
     - 109.8 (+69.8)
     - 103.9 (+63.9)
     - 64.3 (+24.3)
     - 66.6 (+26.6)
   * - ``bist_*`` inputs
     - arrival at least 60
     - 93.5 (+33.5)
     - 96.8 (+36.8)
     - 102.1 (+42.1)
     - 81.4 (+21.4)
   * - ``rst_n``
     - arrival at least 95
     - 156.0 (+61.0)
     - 154.4 (+59.4)
     - 178.5 (+83.5)
     - 179.9 (+84.9)
   * - ``scan_in``
     - arrival at least 0
     - 52.5 (+52.5)
     - 52.4 (+52.4)
     - 11.5 (+11.5)
     - 10.8 (+10.8)
   * - ``drain_data``
     - requirement at most 40
     - 27.8 (+12.2)
     - 20.7 (+19.3)
     - 22.3 (+17.7)
     - 20.2 (+19.8)
   * - ``bist_fail``
     - requirement at most 8
     - -28.6 (+36.6)
     - -41.4 (+49.4)
     - -17.3 (+25.3)
     - -19.5 (+27.5)
   * - ``scan_out``
     - requirement at most 8
     - -48.0 (+56.0)
     - -51.0 (+59.0)
     - -16.6 (+24.6)
     - -16.7 (+24.7)

.. list-table:: Hold at the typical corner (ps)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - ``u_partition_nw``
     - ``u_partition_ne``
     - ``u_partition_sw``
     - ``u_partition_se``
   * - ``op_*``
     - arrival at least 50
     - 84.4 (+34.4)
     - 87.0 (+37.0)
     - 70.9 (+20.9)
     - 77.6 (+27.6)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 60
     - 154.4 (+94.4)
     - 146.4 (+86.4)
     - 92.6 (+32.6)
     - 95.9 (+35.9)
   * - ``bist_*`` inputs
     - arrival at least 85
     - 133.9 (+48.9)
     - 139.0 (+54.0)
     - 146.9 (+61.9)
     - 117.0 (+32.0)
   * - ``rst_n``
     - arrival at least 130
     - 220.5 (+90.5)
     - 218.4 (+88.4)
     - 253.3 (+123.3)
     - 254.3 (+124.3)
   * - ``scan_in``
     - arrival at least 0
     - 71.2 (+71.2)
     - 72.1 (+72.1)
     - 17.8 (+17.8)
     - 17.0 (+17.0)
   * - ``drain_data``
     - requirement at most 60
     - 39.5 (+20.5)
     - 26.0 (+34.0)
     - 24.1 (+35.9)
     - 24.0 (+36.0)
   * - ``bist_fail``
     - requirement at most 8
     - -45.5 (+53.5)
     - -59.1 (+67.1)
     - -29.6 (+37.6)
     - -28.9 (+36.9)
   * - ``scan_out``
     - requirement at most 8
     - -68.1 (+76.1)
     - -71.0 (+79.0)
     - -23.8 (+31.8)
     - -23.8 (+31.8)

.. list-table:: Hold at the slow corner (ps)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - ``u_partition_nw``
     - ``u_partition_ne``
     - ``u_partition_sw``
     - ``u_partition_se``
   * - ``op_*``
     - arrival at least 80
     - 131.8 (+51.8)
     - 136.0 (+56.0)
     - 107.9 (+27.9)
     - 118.1 (+38.1)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 90
     - 229.8 (+139.8)
     - 220.8 (+130.8)
     - 141.2 (+51.2)
     - 146.7 (+56.7)
   * - ``bist_*`` inputs
     - arrival at least 130
     - 205.5 (+75.5)
     - 213.5 (+83.5)
     - 225.3 (+95.3)
     - 179.4 (+49.4)
   * - ``rst_n``
     - arrival at least 200
     - 333.6 (+133.6)
     - 330.5 (+130.5)
     - 383.2 (+183.2)
     - 383.8 (+183.8)
   * - ``scan_in``
     - arrival at least 0
     - 100.4 (+100.4)
     - 102.6 (+102.6)
     - 24.5 (+24.5)
     - 23.4 (+23.4)
   * - ``drain_data``
     - requirement at most 80
     - 58.5 (+21.5)
     - 42.3 (+37.7)
     - 30.5 (+49.5)
     - 37.1 (+42.9)
   * - ``bist_fail``
     - requirement at most 8
     - -72.8 (+80.8)
     - -87.7 (+95.7)
     - -50.6 (+58.6)
     - -48.5 (+56.5)
   * - ``scan_out``
     - requirement at most 8
     - -104.0 (+112.0)
     - -107.1 (+115.1)
     - -41.3 (+49.3)
     - -40.8 (+48.8)

Every group meets its setup and hold budget at every corner (0 groups over
budget). In release 1.0 (R3 and T10) ``drain_data`` of every instance needed
the partition's outputs held 22 to 28 ps after the partition's clock at the
fast corner, more than the 8 ps that the partition's constraints then
promised. Since release 1.1 the constraints promise 40 ps at the fast
corner, 60 at the typical and 80 at the slow one (Implementation plan,
section Timing budgets). On the ECO'd top (E1) the need is 20.2 to 27.8 ps
at the fast corner and 30.5 to 58.5 ps at the slow one, so 12.2 ps of the
budget is left at the fast corner and 21.5 ps at the slow one (release 1.2,
T14: 24.5 and 50.7 ps at most), since the ECO's new clock gates and counter
bits hang on existing leaves of the tree and bring the collect registers'
clock a little later. The inputs meet
their budgets of release 1.2 with at least 14.5 ps to spare at the fast
corner (``op_*`` of ``u_partition_sw``); the spine delivers ``op_*`` at
least 49.5 ps after the partition's clock there.

1 GHz speed grade
-----------------

``mxu_partition_1ghz`` is this partition built for a 1.0 ns ``clk``, with
the same ports, pins, outline and timing contract. Its budgets keep the
same shares of the shorter period: an input arrives by 600 ps and an output
leaves by 400 ps, so the top may not require it before 365 ps after the
setup uncertainty. The hold budgets do not depend on the period and stay as
above, and so does the ``drain_data`` promise (Implementation plan, section
1 GHz speed grade). ``make budget-report-1ghz`` measures the grade's flat
design against them; the tables give the least slack of each group over
the four instances (runs GP1 and GT1, sign-off parasitics, functional mode).

.. list-table:: 1 GHz grade, setup at the slow corner (ps)
   :header-rows: 1

   * - Pins
     - Budget
     - Worst figure
     - Slack
   * - ``op_*``
     - arrival at most 600
     - 460.7 (``u_partition_nw``)
     - +139.3
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at most 600
     - 370.4 (``u_partition_ne``)
     - +229.6
   * - ``bist_*`` inputs
     - arrival at most 600
     - 400.0 (``u_partition_sw``)
     - +200.0
   * - ``rst_n``
     - arrival at most 600
     - 439.9 (``u_partition_ne``)
     - +160.1
   * - ``scan_in``
     - arrival at most 600
     - 339.3 (``u_partition_nw``)
     - +260.7
   * - ``drain_data``
     - required at least 365
     - 778.3 (``u_partition_nw``)
     - +413.3
   * - ``bist_fail``
     - required at least 365
     - 706.2 (``u_partition_nw``)
     - +341.2
   * - ``scan_out``
     - required at least 365
     - 608.9 (``u_partition_ne``)
     - +243.9

.. list-table:: 1 GHz grade, hold (ps): least slack over the four instances at the fast, typical and slow corner
   :header-rows: 1

   * - Pins
     - Fast
     - Typical
     - Slow
   * - ``op_*``
     - +8.6
     - +13.6
     - +18.4
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - +22.5
     - +29.6
     - +46.1
   * - ``bist_*`` inputs
     - +20.2
     - +30.8
     - +46.4
   * - ``rst_n``
     - +54.1
     - +78.9
     - +113.2
   * - ``scan_in``
     - +10.7
     - +16.0
     - +23.5
   * - ``drain_data`` (need 32.3, 42.0 and 59.4 ps against 40, 60 and 80)
     - +7.7
     - +18.0
     - +20.6
   * - ``bist_fail``
     - +5.2
     - +7.2
     - +13.3
   * - ``scan_out``
     - +22.1
     - +29.2
     - +43.9

The least margins are those of ``op_*`` at ``u_partition_se`` (+8.6 ps,
against +14.5 ps on E1) and of ``drain_data`` at ``u_partition_nw``, whose
drain collector flops need the data held 32.3 ps at the fast corner
(27.8 ps on E1). Both come from the grade's spine, whose tree and repair
differ from the ECO'd top's.

On the grade's top after ECO 2 (release 1.5, ``make budget-report-eco2``
on the release run's layouts) every group meets its budget at every
corner. The least hold margins at the fast corner are those of
``scan_in`` (+8.5 ps at ``u_partition_sw``), ``bist_fail`` (+10.5 ps at
``u_partition_se``), ``drain_data`` (+13.9 ps at ``u_partition_nw``, whose
data is needed 26.1 ps against the promised 40) and ``op_*`` (+15.4 ps at
``u_partition_se``); the least setup margin is that of ``rst_n``, +109.4 ps
at the slow corner. Before the grade top's routed ECO stage held the spine
to the output promises, its register for ``u_partition_se``'s
``bist_fail[1]`` needed the output held 9.6 ps at the fast corner and
10.2 ps at the slow one, beyond the 8 ps promised (Implementation plan,
section Partition output promises in the grade top's flow).
