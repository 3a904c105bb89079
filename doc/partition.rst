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
