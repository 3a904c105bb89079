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
partition's own side. The minimum port delay is 0, so for hold the partition
promises its outputs for the 8 ps of hold uncertainty after its clock, apart
from ``drain_data`` (40 ps at the fast corner, 80 ps at the slow one), and
expects its inputs no earlier than its clock.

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
     - at least 0 ps
   * - Hold
     - output
     - latest hold requirement
     - at most 8 ps

A pin is read at the cell pins just inside the partition, so the short
partition wire between the pin and its first cell counts on the top's side.
``make budget-report`` writes the figures, and the tables below give the
worst pin of each group at each instance, with its slack to the budget in
parentheses. They come from the routed layouts of the release run (R3 and
T10) with their sign-off parasitics, in functional mode, where ``scan_en`` and ``test_mode``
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
     - 436.9 (+229.7)
     - 381.8 (+284.8)
     - 276.3 (+390.3)
     - 307.2 (+359.4)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at most 667
     - 362.6 (+304.0)
     - 370.7 (+295.9)
     - 251.5 (+415.1)
     - 302.6 (+364.0)
   * - ``bist_*`` inputs
     - arrival at most 667
     - 398.5 (+268.1)
     - 383.8 (+282.8)
     - 372.7 (+293.9)
     - 384.7 (+281.9)
   * - ``rst_n``
     - arrival at most 667
     - 363.0 (+303.6)
     - 360.7 (+305.9)
     - 417.5 (+249.1)
     - 420.7 (+245.9)
   * - ``scan_in``
     - arrival at most 667
     - 353.1 (+313.5)
     - 370.6 (+296.0)
     - 259.7 (+406.9)
     - 261.6 (+405.0)
   * - ``drain_data``
     - required at least 409
     - 899.2 (+489.8)
     - 897.4 (+488.0)
     - 942.3 (+532.9)
     - 946.5 (+537.1)
   * - ``bist_fail``
     - required at least 409
     - 920.2 (+510.8)
     - 835.2 (+425.8)
     - 908.7 (+499.3)
     - 919.8 (+510.4)
   * - ``scan_out``
     - required at least 409
     - 689.1 (+279.7)
     - 663.5 (+254.1)
     - 798.8 (+389.4)
     - 800.6 (+391.2)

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
     - 61.1 (+61.1)
     - 62.1 (+62.1)
     - 51.9 (+51.9)
     - 54.6 (+54.6)
   * - ``drain_read``, ``drain_tile``, ``drain_addr``
     - arrival at least 0
     - 106.1 (+106.1)
     - 105.9 (+105.9)
     - 59.9 (+59.9)
     - 69.9 (+69.9)
   * - ``bist_*`` inputs
     - arrival at least 0
     - 91.2 (+91.2)
     - 92.4 (+92.4)
     - 93.8 (+93.8)
     - 92.7 (+92.7)
   * - ``rst_n``
     - arrival at least 0
     - 149.2 (+149.2)
     - 150.1 (+150.1)
     - 170.2 (+170.2)
     - 174.9 (+174.9)
   * - ``scan_in``
     - arrival at least 0
     - 50.6 (+50.6)
     - 53.0 (+53.0)
     - 11.9 (+11.9)
     - 14.2 (+14.2)
   * - ``drain_data``
     - requirement at most 8
     - 22.0 (-14.0)
     - 21.9 (-13.9)
     - 25.6 (-17.6)
     - 27.7 (-19.7)
   * - ``bist_fail``
     - requirement at most 8
     - -30.0 (+38.0)
     - -28.1 (+36.1)
     - -10.0 (+18.0)
     - -13.2 (+21.2)
   * - ``scan_out``
     - requirement at most 8
     - -46.0 (+54.0)
     - -47.4 (+55.4)
     - -16.3 (+24.3)
     - -14.0 (+22.0)

Every group meets its setup budget by 150 ps or more, and every group but
one meets its hold budget of release 1.0. ``drain_data`` of every instance
needed the partition's outputs held 22 to 28 ps after the partition's clock
at the fast corner, more than the 8 ps that the partition's constraints then
promised. Since runs R4 and T11 the constraints promise 40 ps at the fast
corner and 80 ps at the slow one (Implementation plan, section Timing
budgets). On T11 the flat budget report gives the need as 18.9 to 34.9 ps at
the fast corner and 28.4 to 62.9 ps at the slow one, so every group is
within its budget, with 5.1 ps left on ``u_partition_nw`` at the fast corner.
The other figures of the tables above are those of R3 and T10.
