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
(667 ps) outside the partition, counted from the mean clock arrival at the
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
parentheses. They come from the routed layouts of the release 1.2 run (R6 and
T14) with their sign-off parasitics, in functional mode, where ``scan_en`` and ``test_mode``
are constant and untimed. Hold is given at every corner, since the input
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
     - 449.0 (+217.6)
     - 386.5 (+280.1)
     - 316.0 (+350.6)
     - 296.3 (+370.3)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at most 667
     - 357.8 (+308.8)
     - 357.5 (+309.1)
     - 221.3 (+445.3)
     - 220.8 (+445.8)
   * - ``bist_*`` inputs
     - arrival at most 667
     - 378.4 (+288.2)
     - 389.4 (+277.2)
     - 437.8 (+228.8)
     - 388.2 (+278.4)
   * - ``rst_n``
     - arrival at most 667
     - 368.3 (+298.3)
     - 371.3 (+295.3)
     - 421.0 (+245.6)
     - 431.1 (+235.5)
   * - ``scan_in``
     - arrival at most 667
     - 369.2 (+297.4)
     - 355.5 (+311.1)
     - 258.2 (+408.4)
     - 257.3 (+409.3)
   * - ``drain_data``
     - required at least 409
     - 913.7 (+504.3)
     - 905.2 (+495.8)
     - 989.9 (+580.5)
     - 995.6 (+586.2)
   * - ``bist_fail``
     - required at least 409
     - 882.9 (+473.5)
     - 820.1 (+410.7)
     - 919.4 (+510.0)
     - 919.7 (+510.3)
   * - ``scan_out``
     - required at least 409
     - 704.9 (+295.5)
     - 677.7 (+268.3)
     - 798.8 (+389.4)
     - 796.9 (+387.5)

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
     - 57.7 (+22.7)
     - 59.2 (+24.2)
     - 49.2 (+14.2)
     - 54.2 (+19.2)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 40
     - 105.9 (+65.9)
     - 100.7 (+60.7)
     - 63.9 (+23.9)
     - 66.8 (+26.8)
   * - ``bist_*`` inputs
     - arrival at least 60
     - 92.4 (+32.4)
     - 100.3 (+40.3)
     - 101.5 (+41.5)
     - 80.9 (+20.9)
   * - ``rst_n``
     - arrival at least 95
     - 146.5 (+51.5)
     - 147.7 (+52.7)
     - 166.5 (+71.5)
     - 170.6 (+75.6)
   * - ``scan_in``
     - arrival at least 0
     - 50.5 (+50.5)
     - 50.0 (+50.0)
     - 10.6 (+10.6)
     - 10.0 (+10.0)
   * - ``drain_data``
     - requirement at most 40
     - 24.5 (+15.5)
     - 20.3 (+19.7)
     - 21.8 (+18.2)
     - 19.6 (+20.4)
   * - ``bist_fail``
     - requirement at most 8
     - -29.1 (+37.1)
     - -40.1 (+48.1)
     - -17.7 (+25.7)
     - -19.8 (+27.8)
   * - ``scan_out``
     - requirement at most 8
     - -46.3 (+54.3)
     - -51.3 (+59.3)
     - -17.5 (+25.5)
     - -17.6 (+25.6)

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
     - 84.1 (+34.1)
     - 86.0 (+36.0)
     - 70.1 (+20.1)
     - 77.6 (+27.6)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 60
     - 148.8 (+88.8)
     - 142.1 (+82.1)
     - 91.9 (+31.9)
     - 95.9 (+35.9)
   * - ``bist_*`` inputs
     - arrival at least 85
     - 132.2 (+47.2)
     - 144.2 (+59.2)
     - 146.0 (+61.0)
     - 116.4 (+31.4)
   * - ``rst_n``
     - arrival at least 130
     - 207.1 (+77.1)
     - 208.6 (+78.6)
     - 236.5 (+106.5)
     - 241.8 (+111.8)
   * - ``scan_in``
     - arrival at least 0
     - 68.4 (+68.4)
     - 68.4 (+68.4)
     - 16.4 (+16.4)
     - 15.7 (+15.7)
   * - ``drain_data``
     - requirement at most 60
     - 34.2 (+25.8)
     - 24.6 (+35.4)
     - 23.4 (+36.6)
     - 23.5 (+36.5)
   * - ``bist_fail``
     - requirement at most 8
     - -46.2 (+54.2)
     - -58.1 (+66.1)
     - -30.2 (+38.2)
     - -29.2 (+37.2)
   * - ``scan_out``
     - requirement at most 8
     - -65.9 (+73.9)
     - -71.4 (+79.4)
     - -25.3 (+33.3)
     - -25.1 (+33.1)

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
     - 131.1 (+51.1)
     - 133.9 (+53.9)
     - 106.5 (+26.5)
     - 117.8 (+37.8)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 90
     - 223.3 (+133.3)
     - 214.2 (+124.2)
     - 139.8 (+49.8)
     - 146.3 (+56.3)
   * - ``bist_*`` inputs
     - arrival at least 130
     - 202.8 (+72.8)
     - 221.1 (+91.1)
     - 224.0 (+94.0)
     - 178.4 (+48.4)
   * - ``rst_n``
     - arrival at least 200
     - 313.7 (+113.7)
     - 315.7 (+115.7)
     - 358.9 (+158.9)
     - 365.9 (+165.9)
   * - ``scan_in``
     - arrival at least 0
     - 100.6 (+100.6)
     - 101.4 (+101.4)
     - 26.6 (+26.6)
     - 25.7 (+25.7)
   * - ``drain_data``
     - requirement at most 80
     - 50.7 (+29.3)
     - 40.9 (+39.1)
     - 29.0 (+51.0)
     - 33.3 (+46.7)
   * - ``bist_fail``
     - requirement at most 8
     - -74.1 (+82.1)
     - -86.6 (+94.6)
     - -51.8 (+59.8)
     - -49.3 (+57.3)
   * - ``scan_out``
     - requirement at most 8
     - -97.1 (+105.1)
     - -104.0 (+112.0)
     - -39.2 (+47.2)
     - -38.5 (+46.5)

Every group meets its setup and hold budget at every corner (0 groups over
budget). In release 1.0 (R3 and T10) ``drain_data`` of every instance needed
the partition's outputs held 22 to 28 ps after the partition's clock at the
fast corner, more than the 8 ps that the partition's constraints then
promised. Since release 1.1 the constraints promise 40 ps at the fast
corner, 60 at the typical and 80 at the slow one (Implementation plan,
section Timing budgets). On T14 the need is 19.6 to 24.5 ps at the fast
corner and 29.0 to 50.7 ps at the slow one, so 15.5 ps of the budget is left
at the fast corner and 29.3 ps at the slow one. The inputs meet their
budgets of release 1.2 with at least 14.2 ps to spare at the fast corner
(``op_*`` of ``u_partition_sw``); the spine delivers ``op_*`` at least
49.2 ps after the partition's clock there, as in release 1.1.
