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
parentheses. They come from the routed layouts of the release 1.1 run (R5 and
T13) with their sign-off parasitics, in functional mode, where ``scan_en`` and ``test_mode``
are constant and untimed.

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
     - 458.3 (+208.3)
     - 361.7 (+304.9)
     - 257.4 (+409.2)
     - 279.3 (+387.3)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at most 667
     - 291.4 (+375.2)
     - 309.6 (+357.0)
     - 247.2 (+419.4)
     - 269.3 (+397.3)
   * - ``bist_*`` inputs
     - arrival at most 667
     - 340.3 (+326.3)
     - 355.7 (+310.9)
     - 411.5 (+255.1)
     - 342.4 (+324.2)
   * - ``rst_n``
     - arrival at most 667
     - 310.3 (+356.3)
     - 371.5 (+295.1)
     - 376.0 (+290.6)
     - 431.8 (+234.8)
   * - ``scan_in``
     - arrival at most 667
     - 374.0 (+292.6)
     - 377.7 (+288.9)
     - 300.3 (+366.3)
     - 296.2 (+370.4)
   * - ``drain_data``
     - required at least 409
     - 928.8 (+519.4)
     - 900.2 (+490.8)
     - 994.6 (+585.2)
     - 994.3 (+584.9)
   * - ``bist_fail``
     - required at least 409
     - 902.2 (+492.8)
     - 892.9 (+483.5)
     - 917.9 (+508.5)
     - 912.2 (+502.8)
   * - ``scan_out``
     - required at least 409
     - 699.4 (+290.0)
     - 673.5 (+264.1)
     - 799.8 (+390.4)
     - 796.3 (+386.9)

.. list-table:: Hold at the fast corner (ps)
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - ``u_partition_nw``
     - ``u_partition_ne``
     - ``u_partition_sw``
     - ``u_partition_se``
   * - ``op_*``
     - arrival at least 0
     - 58.2 (+58.2)
     - 59.6 (+59.6)
     - 52.2 (+52.2)
     - 49.2 (+49.2)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 0
     - 88.4 (+88.4)
     - 104.6 (+104.6)
     - 57.9 (+57.9)
     - 64.0 (+64.0)
   * - ``bist_*`` inputs
     - arrival at least 0
     - 92.3 (+92.3)
     - 86.9 (+86.9)
     - 82.3 (+82.3)
     - 81.4 (+81.4)
   * - ``rst_n``
     - arrival at least 0
     - 128.4 (+128.4)
     - 152.7 (+152.7)
     - 154.2 (+154.2)
     - 175.6 (+175.6)
   * - ``scan_in``
     - arrival at least 0
     - 50.9 (+50.9)
     - 52.7 (+52.7)
     - 13.0 (+13.0)
     - 10.3 (+10.3)
   * - ``drain_data``
     - requirement at most 40
     - 22.8 (+17.2)
     - 12.6 (+27.4)
     - 23.4 (+16.6)
     - 19.9 (+20.1)
   * - ``bist_fail``
     - requirement at most 8
     - -39.8 (+47.8)
     - -41.1 (+49.1)
     - -6.0 (+14.0)
     - -20.2 (+28.2)
   * - ``scan_out``
     - requirement at most 8
     - -45.7 (+53.7)
     - -52.6 (+60.6)
     - -14.9 (+22.9)
     - -17.4 (+25.4)

Every group meets its setup and hold budget. In release 1.0 (R3 and T10)
``drain_data`` of every instance needed the partition's outputs held 22 to
28 ps after the partition's clock at the fast corner, more than the 8 ps
that the partition's constraints then promised. Since release 1.1 the
constraints promise 40 ps at the fast corner and 80 ps at the slow one
(Implementation plan, section Timing budgets). On T13 the need is 12.6 to
23.4 ps at the fast corner and 26.5 to 44.2 ps at the slow one, so 16.6 ps
of the budget is left at the fast corner and 35.8 ps at the slow one.
