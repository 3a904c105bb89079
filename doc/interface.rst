Ilorin-MXU interface
====================

Ilorin-MXU computes C += A x B for one CPU core. A is a 32x64 element tile, B a
64x32 element tile, and C a 32x32 FP32 accumulator tile. The unit holds two
accumulator tiles, numbered 0 and 1. One MMA micro-op runs one pass, a full
32x32x64 product, in 1,024 cycles of ``clk``. This page gives everything that
can be seen at the ports and registers, and is the reference for the testbench
and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz), or 1.0 ns in the 1 GHz speed grade. Every core port is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core-domain reset, active low, asynchronous to both clocks at the pin.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB-domain reset, active low.

Either clock may stop while its own ports are idle. The other domain works
on, and what crosses between them waits until the clock runs again.

Both resets must stay low for at least 40 ns. Each reset is synchronized in
its own domain. The logic behind it enters reset at the third rising edge of
its own clock after the pin falls and leaves reset at the third rising edge
after the pin rises. A transfer offered while the pin is low but before that
third edge may be accepted by the handshake and is then discarded. No port
accepts a transfer while the logic behind it is in reset: ``uop_ready``,
``load_ready`` and ``drain_valid`` are low while the core domain is in reset,
and ``apb_pready`` is low while the APB domain is in reset. An offer made in
the first cycle after a reset pin rises is held by the requester and accepted
once the port opens. It is never lost.

A core reset alone clears the micro-op queue, the pass pipeline, the drain,
the load port and the scale write buffer, and aborts a BIST session. It
leaves the APB registers as they are, apart from the BIST status that the
abort sets (see `BIST`_). The reset itself writes no memory. The contents of
the element and scale memories are undefined after a core reset.

The partitions take the core reset two ``clk`` cycles after the spine, so a
pass in flight when ``rst_n`` falls goes on writing accumulator words up to
and including the fifth rising edge of ``clk`` after the fall. From the sixth
edge on, no accumulator word is written until an MMA is accepted or a BIST
session starts after the reset. Every value of a tile that an accepted MMA had not finished writing
is undefined afterwards. The other tile keeps its values, and when no pass
is in flight both tiles keep them.

An APB reset alone returns the APB registers to their reset values and
clears every crossing between the two domains. Micro-ops, loads and drains in
the core domain go on, except that ``uop_ready`` stays low while the core
domain's copy of the APB reset holds the crossings, from a few ``clk``
cycles after ``presetn`` falls to a few after it rises, and for the few
cycles that ``CONTROL.UOP_ENABLE`` takes to cross again afterwards. It can
therefore rise again before the APB domain itself leaves reset. Offered micro-ops wait and are not lost. After
ECO 2, ``load_ready`` does the same for ``CONTROL.LOAD_ENABLE`` (see `Load
enable (ECO 2)`_): offered beats wait and are not lost. A BIST
session that is running completes, the core ports reopen, and no result is
reported on the APB side. A START written after the APB reset while that
session still runs is taken once it has ended.

Micro-op port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``uop_valid``
     - in
     - A micro-op is offered.
   * - ``uop_ready``
     - out
     - The unit takes the offered micro-op in this cycle.
   * - ``uop_data[63:0]``
     - in
     - The micro-op.

A transfer takes place in each cycle in which ``uop_valid`` and ``uop_ready``
are both high. The core must hold ``uop_valid`` and ``uop_data`` steady until
the transfer. ``uop_ready`` is registered and may depend on the micro-op that
is offered. The unit sees an offer one cycle after it appears, so a transfer
never takes place in the first cycle of an offer.

.. list-table:: Micro-op fields
   :header-rows: 1

   * - Bits
     - MMA (opcode 1)
     - DRAIN (opcode 2)
   * - 3:0
     - opcode = 1
     - opcode = 2
   * - 4
     - accumulator tile
     - accumulator tile
   * - 5
     - start from zero
     - ignored
   * - 6
     - A bank (0 or 1)
     - ignored
   * - 7
     - B bank (0 or 1)
     - ignored
   * - 11:8
     - A scale slot (0 to 15)
     - ignored
   * - 15:12
     - B scale slot (0 to 15)
     - ignored
   * - 17:16
     - A element format
     - ignored
   * - 19:18
     - B element format
     - ignored
   * - 63:20
     - ignored
     - ignored

Element formats are 0 for E4M3, 1 for E5M2 and 2 for MXINT8. A micro-op
with any other opcode, or an MMA with format 3 in either field, is accepted,
does nothing, and sets ``ERROR.BAD_UOP``. It is taken without the rules for
MMAs and DRAINs in `Acceptance rules`_.

An MMA adds the product of the A tile in the named A bank and the B tile in
the named B bank, scaled as described in `Arithmetic`_, into the named
accumulator tile. With "start from zero" set, the tile's old contents are
not read, and the pass starts from +0.0 in every value.

A DRAIN sends the named accumulator tile out on the drain port.

Acceptance rules
~~~~~~~~~~~~~~~~

The unit raises ``uop_ready`` for an offered MMA only when the MMA can make
its first accumulator write within 16 cycles of the transfer. Counting the
transfer's clock edge as edge 0, the first accumulator value of every MMA is
written by edge 16, and its last by edge 1,038. In steady state an MMA is
accepted in a window of a few cycles at the end of the pass that runs before
it, and consecutive passes then follow without a gap, 1,024 cycles apart.

A DRAIN is accepted whenever no earlier DRAIN of the same tile is still
waiting or sending. An MMA on a tile is not accepted while a DRAIN of that
tile is waiting or has not read the whole tile into its buffer. Once it has,
the MMA is accepted even while ``drain_ready`` holds the last beats. A
micro-op that these rules allow is taken by the third ``clk`` edge after the
offer appears, if it is a DRAIN or no pass runs.

``uop_ready`` stays low while ``CONTROL.UOP_ENABLE`` is 0, during a BIST
session, and while the core domain is in reset. Micro-op transfers stop and
resume at the edges that the table of `Load enable (ECO 2)`_ gives for
loads, with UOP_ENABLE in place of LOAD_ENABLE, at every level.

Load port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``load_valid``
     - in
     - A load beat is offered.
   * - ``load_ready``
     - out
     - The unit takes the beat in this cycle.
   * - ``load_addr[8:0]``
     - in
     - Destination of the beat.
   * - ``load_data[255:0]``
     - in
     - The beat.

A transfer takes place in each cycle in which ``load_valid`` and
``load_ready`` are both high, and the core must hold ``load_valid``,
``load_addr`` and ``load_data`` steady until the transfer. A beat is either
one 256-bit element word or eight 32-bit scale words.

``load_ready`` is registered and does not depend on the offered beat. It is
high in every cycle in which the load port can take a beat at the next edge,
whether a beat is offered or not, so a transfer can take place in the first
cycle of an offer. It is low while the core domain is in reset, from the
cycle after a BIST start holds the ports, after ECO 2 while the core
domain's copy of ``CONTROL.LOAD_ENABLE`` is 0 (see `Load enable (ECO 2)`_),
and in the cycles
that follow a transfer as the table gives. In release 1.2 the port raised ``load_ready``
only for an offer that it had already registered, for one transfer, and a
transfer never took place in the first cycle of an offer.

.. list-table:: ``load_ready`` in the cycle after a transfer (ECO 1)
   :header-rows: 1

   * - Beat transferred
     - ``load_ready`` in the next cycle
   * - Element beat to a bank that no earlier MMA reads, an MMA accepted at the same edge included
     - high, unless a BIST start holds the ports
   * - Beat to an unmapped address
     - high, unless a BIST start holds the ports
   * - Element beat to a bank that an earlier MMA reads
     - low until the MMA has read its last word there and the beat is written
   * - Scale beat
     - low for at least one cycle, and until the beat has moved into the scale write buffer

Load enable (ECO 2)
~~~~~~~~~~~~~~~~~~~

ECO 2 is a change of the 1 GHz speed grade's top after ECO 1, made in metal
and via layers alone on spare cells of the grade's base
(``mxu_top_1ghz_eco2``). The 900 MHz levels and the grade's base without it
read ``CONTROL`` bit 1 as zero and ID as 0x4D580001.

``CONTROL.LOAD_ENABLE`` (bit 1, reset 1) lets the core stop tile loads, for
example ahead of a BIST start, because a start that finds a beat in the unit
is refused (see `BIST`_). While its copy in the core domain is 0,
``load_ready`` stays low. Nothing else in the unit depends on it. It reaches
the core domain through a two-flop ``clk`` synchronizer of its own, as
``CONTROL.UOP_ENABLE`` does, and both stages reset to 0 on either reset.

In the table below a write counts at the rising edge of ``pclk`` that
completes it, and a reset at the fall or rise of its pin. Edges are the
rising edges of ``clk`` after that, the first being the first edge after it.
The first synchronizer stage may take one edge more when the write falls
close to an edge, so each bound gives the later case.

.. list-table:: ``load_ready`` and LOAD_ENABLE (ECO 2)
   :header-rows: 1

   * - Event
     - Transfers
   * - Write of 0
     - may still take place at edges 1 to 4, none from edge 5 until a write of 1
   * - Write of 1
     - may take place again from edge 5 at the latest, as the table of the previous section allows
   * - ``presetn`` falls (APB reset alone)
     - may still take place at edges 1 to 5, none from edge 6 until the pin rises
   * - ``presetn`` rises
     - may take place again from edge 7 at the latest, since the reset returns LOAD_ENABLE to 1; this can come before the APB domain leaves reset
   * - ``rst_n`` rises (core reset alone)
     - with LOAD_ENABLE at 1, may take place again from edge 7 at the latest; with LOAD_ENABLE at 0, none until a write of 1

A transfer that has taken place completes as it would with LOAD_ENABLE at
1: its beat is written, forwarded or flagged as the sections above give.
Beats offered while ``load_ready`` is low wait, held by the core, and are
not lost. Two APB writes complete at least two ``pclk`` periods apart, so a
write of 0 followed at once by a write of 1 closes the port for at least 15
cycles.

A core reset alone leaves LOAD_ENABLE as it is. An APB reset alone returns
it to 1. Either clears the synchronizer, so ``load_ready`` stays low
through either reset.

A BIST session leaves LOAD_ENABLE as it is. The session holds the ports from
the cycle after its request reaches the core domain, whatever LOAD_ENABLE
is, so a write of 0 after START changes nothing in the session. When the
session ends or is refused, the load port reopens only while the core
domain's copy of LOAD_ENABLE is 1. To run a session on a busy unit, write
LOAD_ENABLE and UOP_ENABLE to 0, let the transfers that the core has made
complete, and then write START. A start that still finds a beat, micro-op,
pass or drain in the unit is refused, and you can write START again.

An earlier MMA reads a bank from the edge at which it is accepted until its
pass has fetched its last word there, whether it still waits in the unit or
runs. An element beat is written into its bank in the cycle after its
transfer unless an earlier MMA reads that bank. A scale beat moves into the scale
write buffer in the cycle after its transfer when the buffer is empty and no
earlier MMA still reads its slot and K-block. The buffer writes one 32-bit
word into the scale bank in each cycle in which the running pass does not
fetch, so a scale beat takes 8 cycles to write when no pass runs and 16
cycles during a pass, which fetches in every other cycle.

.. list-table:: Load addresses
   :header-rows: 1

   * - ``load_addr``
     - Destination
   * - 0x000 to 0x03F
     - A bank 0, word ``load_addr[5:0]``
   * - 0x040 to 0x07F
     - A bank 1
   * - 0x080 to 0x0BF
     - B bank 0
   * - 0x0C0 to 0x0FF
     - B bank 1
   * - 0x100 to 0x11F
     - A scales, beat ``load_addr[4:0]``
   * - 0x120 to 0x13F
     - B scales, beat ``load_addr[4:0]``
   * - 0x140 to 0x1FF
     - none: the beat is accepted, dropped, and sets ``ERROR.BAD_LOAD``

Element word layout
~~~~~~~~~~~~~~~~~~~

K runs from 0 to 63 and is split into eight K-octets ``o`` (K = 8o to 8o+7).
Rows of A and columns of B are split into eight groups of four (``i`` for A
rows 4i to 4i+3, ``j`` for B columns 4j to 4j+3).

- A bank word ``8o + i`` holds A[4i + r][8o + k] in byte ``8r + k``
  (``load_data[64r + 8k + 7 : 64r + 8k]``), for r = 0..3 and k = 0..7.
- B bank word ``8o + j`` holds B[8o + k][4j + c] in byte ``8c + k``, for
  c = 0..3 and k = 0..7.

Scale layout
~~~~~~~~~~~~

A and B each have 16 scale slots. A slot holds the scales of one tile: one
E8M0 byte for each row of A (or column of B) and each of the two K-blocks
(K = 0 to 31 and 32 to 63). A scale beat ``b`` fills slot ``b / 2`` for
K-block ``b % 2``. Word ``w`` of the beat (``load_data[32w + 31 : 32w]``)
holds the scales of rows (or columns) 4w to 4w+3, row 4w+r in byte r.

Drain port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``drain_valid``
     - out
     - A result beat is offered.
   * - ``drain_ready``
     - in
     - The core takes the beat in this cycle.
   * - ``drain_data[255:0]``
     - out
     - Eight FP32 values.
   * - ``drain_last``
     - out
     - This beat is the 128th and last of the tile.

A DRAIN sends 128 beats, numbered b = 0 to 127. With b = 16i + 2j + h (i and
j from 0 to 7, h of 0 or 1), beat b carries, for p = 0 to 3::

    drain_data[64p + 31 : 64p]      = C[4i + p][4j + 2h]
    drain_data[64p + 63 : 64p + 32] = C[4i + p][4j + 2h + 1]

``drain_valid``, ``drain_data`` and ``drain_last`` hold steady until the
beat is taken. ``drain_ready`` may be low for any number of cycles, and may
change in any cycle. DRAINs leave in the order in which they were accepted.

A DRAIN reads its tile into an eight-entry buffer, and issues a read only
while the buffer has a free entry for it, counting the reads in flight. In
release 1.2 the buffer had four entries, fewer than the eight cycles from a
read to the cycle in which its entry can be reused, and a DRAIN sent a beat
in about every second cycle.

Arithmetic
----------

The result is defined bit for bit. The reference model follows this section.

Element decoding
~~~~~~~~~~~~~~~~

Each element byte ``x`` is decoded into a sign ``s``, an integer magnitude
``m`` and an exponent ``e``, with value (-1)^s x m x 2^e, or into a special
value. ``s`` is bit 7 in every format.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Normal
     - Zero exponent field
     - Special
   * - E4M3
     - E = x[6:3], M = x[2:0]
     - m = 8 + M, e = E - 10
     - m = M, e = -9
     - E = 15 and M = 7: NaN. No infinity.
   * - E5M2
     - E = x[6:2], M = x[1:0]
     - m = 4 + M, e = E - 17
     - m = M, e = -16
     - E = 31: infinity if M = 0, else NaN
   * - MXINT8
     - two's complement v
     - m = abs(v), e = -6, s = (v < 0)
     -
     -

The magnitude width ``w`` of a format is 4 for E4M3, 3 for E5M2 and 8 for
MXINT8, so that m < 2^w in every case.

Dot product of one K-octet
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output value C[r][c] receives one contribution for each K-octet, formed
from the eight products k = 0..7 of A[r][8o + k] and B[8o + k][c]. Each
product has sign s_a xor s_b, magnitude m_a x m_b and exponent e_a + e_b.

- If any product has a NaN operand, or multiplies an infinity by a zero
  (m = 0), or infinities of both signs occur among the products, the
  contribution is NaN.
- Otherwise, if any product has an infinite operand, the contribution is an
  infinity of that product's sign.
- Otherwise the products are aligned. The top of product k is
  t_k = e_a + e_b + w_a + w_b, so that its magnitude is below 2^t_k. T is the
  largest t_k among products with a nonzero magnitude. Each product is
  truncated to W = 32 bits below 2^T:
  q_k = floor(m_a x m_b x 2^(e_a + e_b - T + W)). The signed sum
  S = sum of (-1)^s_k x q_k is exact. If every product has a zero magnitude,
  S = 0.

The scales of the octet's K-block are X_a (the row's) and X_b (the
column's). If either is 0xFF (NaN in E8M0), the contribution is NaN. The
value of a finite contribution is S x 2^(T - W + X_a + X_b - 254).

Conversion to FP32
~~~~~~~~~~~~~~~~~~

A finite contribution is converted to FP32 with round to nearest, ties to
even, to a 24-bit significand. S = 0 gives +0.0. If the rounded magnitude is
2^128 or more, the result is an infinity of the sum's sign. If it is below
2^-126, the result is a zero of the sum's sign. FP32 subnormals are never
produced. A NaN contribution is 0x7FC00000, and infinities are 0x7F800000 and
0xFF800000.

Accumulation
~~~~~~~~~~~~

Each contribution is added to the accumulator value with an FP32 addition:
round to nearest, ties to even; a result whose rounded magnitude is below
2^-126 becomes a zero of the exact sum's sign, and an exact zero sum of
operands with opposite signs is +0.0; +0.0 + +0.0 is +0.0 and -0.0 + -0.0 is
-0.0; a subnormal operand is taken as a zero of its sign; any NaN operand, or
infinities of opposite signs, give 0x7FC00000; an infinity plus a finite
value gives that infinity; overflow gives an infinity of the sum's sign.

The contributions are added in K-octet order, o = 0 to 7. In a pass with
"start from zero", the value before octet 0 is +0.0. Otherwise it is the
value that the tile holds.

Ordering
--------

Micro-ops run in the order of their acceptance. Loads are written in the
order of their acceptance. The table gives the outcome wherever requests
meet on one bank, scale slot or tile.

.. list-table::
   :header-rows: 1

   * - Earlier
     - Later
     - Outcome
   * - MMA on tile t
     - MMA on tile t
     - The later pass adds to the earlier pass's result.
   * - MMA on tile t
     - DRAIN of tile t
     - The drain sends the result of the earlier pass, and of every pass on t accepted before the DRAIN.
   * - DRAIN of tile t
     - MMA on tile t
     - The drain sends the tile as it was before the MMA. The MMA is accepted only once the drain has read the whole tile.
   * - DRAIN of tile t
     - DRAIN of tile t
     - The later DRAIN is accepted once the earlier one has sent its last beat. Both send the same values if no MMA on t came between them.
   * - DRAIN of tile t
     - DRAIN of tile u
     - The beats of the earlier DRAIN all leave before those of the later one.
   * - MMA reading a bank or scale slot
     - Load to that bank or slot
     - The MMA uses the old contents. The load waits until the MMA has read its last word there, and holds up the loads behind it.
   * - Load to a bank or scale slot
     - MMA reading it
     - The MMA uses the new contents, including a load that is still waiting in the unit.
   * - Load to an address
     - Load to the same address
     - The later beat wins.
   * - MMA or DRAIN
     - DRAIN or MMA on another tile
     - Independent. A DRAIN runs alongside passes on the other tile.
   * - Any traffic
     - BIST start
     - See `BIST`_. The start is refused unless the unit is idle.

A load never waits for a micro-op accepted after it. When a micro-op and a
load are accepted at the same clock edge, the micro-op counts as the earlier
of the two: the load waits for it, and an MMA does not see that load.

Rates
-----

The micro-op port takes at most one transfer in three cycles, because
``uop_ready`` is decided from the registered offer.

The load port (ECO 1) takes one element beat in every cycle while the beats
go to banks that no earlier MMA reads. Each scale beat is followed by at
least one cycle without a transfer, and waits in the load port register
while the scale write buffer still writes the scale beat before it. Scale
beats therefore stall when they follow each other closely. A pass's 132
beats (64 A, 64 B and four scale beats) are best sent in this order, which
leaves at least 32 beats between scale beats, so that no scale beat waits:

#. A scales, K-block 0, then the 32 A words of K-octets 0 to 3.
#. A scales, K-block 1, then the 32 A words of K-octets 4 to 7.
#. B scales, K-block 0, then the 32 B words of K-octets 0 to 3.
#. B scales, K-block 1, then the 32 B words of K-octets 4 to 7.

Offered back to back in that order into banks and slots that no earlier MMA
reads, the 132 transfers take 136 cycles from the first to the last, both
counted. Four scale beats back to back during a pass take about 16 cycles
each. An MMA that reads a bank into which an earlier element beat still
waits is accepted only once that beat is written, so when the beat waits
for the pass before the MMA, the MMA follows that pass a few cycles later
than the window allows (6 cycles in the bench), and the two passes are not
back to back. In release 1.2 the port took one transfer in three cycles, and a
pass's beats took about 400 cycles.

A DRAIN (ECO 1) starts reading its tile 14 cycles after the last fetch of
the last pass on that tile, or 2 cycles after its transfer when no pass on
the tile is in flight and no other DRAIN waits or sends. In that case its
first beat is taken at the eleventh ``clk`` edge after the transfer when
``drain_ready`` is high. A DRAIN sends its first beat 9 cycles after it
starts reading, and then one beat in every cycle while ``drain_ready`` stays
high: 128 beats in 128 cycles, alongside a pass on the other tile. When
``drain_ready`` falls, at most nine beats are held or in flight, eight in
the buffer or on their way to it and one on the port, and reading resumes
as the buffer empties. In release 1.2 a DRAIN sent its 128
beats in about 260 cycles.

APB registers
-------------

The APB port is APB3 on ``pclk``: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. Every access takes a setup cycle and an
access cycle, and ``apb_pready`` is high in the access cycle except while the
APB domain is in reset. Addresses are byte addresses of 32-bit registers;
``apb_paddr[1:0]`` is ignored. An access to an unmapped address returns zero
with ``apb_pslverr`` high and writes nothing. A write to a read-only
register is ignored without an error, and unused register bits read zero.

STATUS.IDLE and ERROR reach the APB side through a sampled crossing, so they
follow the core domain with a delay. Outside the reset windows below, a read
shows the core domain's state of some cycle in the 8 ``pclk`` periods before
the edge that ends its setup phase. Around a reset the delay is bounded as
below. Edges are rising edges of ``pclk`` counted after the reset pin
changes, and a read counts at the edge that ends its setup phase.

- From the sixth edge after ``rst_n`` falls until it rises, STATUS reads
  0x00000001 (CORE_RESET set, IDLE clear) and ERROR reads 0.
- From the twelfth edge after ``rst_n`` rises, STATUS and ERROR show the
  core domain's state. A unit that has taken no transfer since the reset
  reads 0x00000002 in STATUS and 0 in ERROR.
- From the eighth edge after ``presetn`` rises at the end of an APB reset
  alone, STATUS and ERROR show the core domain's state again. An error flag
  set before the APB reset still reads 1.

Before these edges a read can return a value that matches neither the reset
nor the core domain's state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D580001; 0x4D580002 after ECO 2
     - Identification. Bits 7:0 count the revision: 0x01 up to ECO 1, 0x02 after ECO 2.
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001; 0x00000003 after ECO 2
     - bit 0 UOP_ENABLE: while 0, ``uop_ready`` stays low. A change crosses two ``clk`` synchronizer stages and reaches the core domain within 4 ``clk`` cycles. bit 1 LOAD_ENABLE (after ECO 2; reads 0 before): while 0, ``load_ready`` stays low, as `Load enable (ECO 2)`_ gives. It crosses in the same way through synchronizer stages of its own.
   * - 0x008
     - STATUS
     - RO
     - see fields
     - bit 0 CORE_RESET: the core domain is in reset (synchronized). bit 1 IDLE: no micro-op, pass, drain or load is in the unit (synchronized). An offer that has not been transferred is not in the unit.
   * - 0x00C
     - ERROR
     - RO
     - 0
     - bit 0 BAD_UOP, bit 1 BAD_LOAD. Sticky; cleared by a core reset.
   * - 0x010
     - BIST_CONTROL
     - WO
     - 0
     - bit 0 START: writing 1 requests a BIST session. Reads return 0.
   * - 0x014
     - BIST_STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bit 3 REFUSED, bit 4 ABORTED
   * - 0x018
     - BIST_RESULT
     - RO
     - 0
     - bits 13:0: fail bit of each macro, in the order of the macro table below.

BIST
----

A BIST session tests all 14 memories at once with March C- (10 operations an
address: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) at the
core clock. Each memory runs the algorithm over its own depth, with an all-0
or all-1 data background.

Writing START = 1 while ``CONTROL`` and the core domain are out of reset:

1. BIST_STATUS and BIST_RESULT are cleared, BUSY is set, and the request
   crosses to the core domain.
2. The core domain lowers ``uop_ready`` and ``load_ready``. Transfers may
   still take place at ``clk`` edges 1 to 5 after the START write completes,
   and none from edge 6 until the ports reopen. Once no further transfer can
   arrive, it checks that the port registers, the micro-op queue, the pass
   pipeline, the drain and the scale write buffer are empty. An offer that
   has not been transferred is not in the unit.
3. If they are not, the start is refused: the ports reopen, and BUSY falls
   with REFUSED and DONE set. Nothing else changes.
4. Otherwise the session runs with both ports closed. BUSY falls,
   DONE is set, BIST_RESULT holds each memory's fail bit, FAIL is their OR,
   and the ports reopen. Every word of every memory then reads zero, so the
   element banks, scale slots and both accumulator tiles hold zeros.

A START is refused with ``apb_pslverr`` while the core domain is in reset.
Around a change of ``rst_n``, ``pclk`` edges are counted as for the STATUS
bounds in `APB registers`_, and a START counts at the edge that completes
its access. A START that completes at edges 1 to 4 after ``rst_n`` falls
either gets ``apb_pslverr`` or is taken and aborted. From edge 5 until the
pin rises it gets ``apb_pslverr``. At edges 1 to 4 after the rise it either
gets ``apb_pslverr`` or is taken, and from edge 5 it is taken. A START that
gets ``apb_pslverr`` changes nothing, and one written while BUSY is set is
ignored.

A core reset during a session aborts it: BUSY falls with DONE and ABORTED
set, and BIST_RESULT is zero. A session or a refusal has ended in the core
domain once the ports have reopened. A core reset that enters the core
domain after that, but before DONE is set, does not abort it, and the
result is reported.

The length of a session is counted in ``clk`` cycles, from the APB write
that starts it to ``bist_done`` rising. The write counts at the rising edge
of ``pclk`` that completes its access phase, with ``apb_psel``,
``apb_penable``, ``apb_pwrite`` and ``apb_pready`` all high. A session must
not last more than 20,000 cycles. With ``pclk`` at 10 ns, a session on an
idle unit lasts 2,645.2 to 2,646.3 cycles at 900 MHz and 2,648.9 to 2,650.0
cycles at 1 GHz over all phases between the clocks. The testbench counts
it in whole ``clk`` edges (run ``+test=bist``). Of the session's cycles,
2,582 pass in the core domain between the request reaching it and the ports
reopening: one to raise the port hold, four to settle and check, one to
clear the fail bits, 2,560 March operations and 16 to drain the compare
pipelines. The rest are the two
crossings and the registered status on ``pclk``, and depend on the phase
between the two clocks and on the ``clk`` period, because they take a fixed
number of ``pclk`` periods.

``bist_done`` and ``bist_fail`` are registered copies of DONE and FAIL on
``pclk``.

.. list-table:: Memories, in BIST_RESULT bit order
   :header-rows: 1

   * - Bit
     - Instance
     - Macro
   * - 0
     - ``u_bank_a0``
     - fakeram7_64x256
   * - 1
     - ``u_bank_a1``
     - fakeram7_64x256
   * - 2
     - ``u_bank_b0``
     - fakeram7_64x256
   * - 3
     - ``u_bank_b1``
     - fakeram7_64x256
   * - 4
     - ``u_scale_a``
     - fakeram7_256x32
   * - 5
     - ``u_scale_b``
     - fakeram7_256x32
   * - 6, 7
     - ``u_partition_nw`` ``u_accumulator0``, ``u_accumulator1``
     - fakeregfile_128x64
   * - 8, 9
     - ``u_partition_ne`` accumulators
     - fakeregfile_128x64
   * - 10, 11
     - ``u_partition_sw`` accumulators
     - fakeregfile_128x64
   * - 12, 13
     - ``u_partition_se`` accumulators
     - fakeregfile_128x64

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Scan shift enable. While high, every memory is inert and every clock gate is open.
   * - ``test_mode``
     - High in scan test. Reset synchronizers pass the reset pins straight through.
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - Scan chains. Chains 0 to 31 run through the partitions (eight each, NW, NE, SW, SE), 32 to 46 through the spine's ``clk`` registers, and 47 through the ``pclk`` registers.
   * - ``bist_done``, ``bist_fail``
     - BIST status on ``pclk``.

In functional and BIST operation ``scan_en`` and ``test_mode`` are held low.
