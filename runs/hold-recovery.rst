Hold buffer recovery (R6a to R6g, T14a to T14k)
===============================================

Release 1.1 (runs R5 and T13) signed off both levels with 6,691 hold
buffers in its routed netlists: 946 in each partition and 2,907 in the
spine. These runs find where they came from and remove them at their
causes. The RTL is unchanged. Every figure below is counted by
``scripts/hold_buffers.py`` on a level's routed netlist (``final.v``); the
accumulator and bank macros are passed as ``--macro``, so that paths into
and out of them count apart from register to register. The runs are layout
runs on the working build; the sign-off figures of the result are those of
the release run (``release-1.2.rst``, runs R6 and T14).

.. list-table:: Hold buffers by path, partition
   :header-rows: 1

   * - Run
     - Change
     - Scan
     - Inputs
     - Macros
     - Register to register
     - All
     - Cells
   * - R5
     - release 1.1
     - 111
     - 489
     - 63
     - 283
     - 946
     - 22,951
   * - R6a
     - chains ordered behind the tree; input hold budgets at 60% of the spine's delivery
     - 13
     - 58
     - 117
     - 297
     - 485
     - 22,364
   * - R6b
     - budgets at three quarters; hold before routing only beyond 10 ps; ECO at the fast corner alone
     - 27
     - 3
     - 156
     - 215
     - 401
     - 22,282
   * - R6c
     - the repair pads only ends that miss
     - 14
     - 0
     - 103
     - 89
     - 206
     - 22,087
   * - R6d
     - constraints read again once wires are known
     - 11
     - 0
     - 106
     - 87
     - 204
     - 22,104
   * - R6e
     - accumulators clocked one level of the tree earlier
     - 11
     - 0
     - 90
     - 4
     - 105
     - 21,986
   * - R6f
     - each chain keeps its last flop
     - 11
     - 0
     - 91
     - 4
     - 106
     - 22,000
   * - R6g
     - accumulator inputs repaired against their coupling (19 ps of hold uncertainty in the flow)
     - 11
     - 0
     - 178
     - 36
     - 225
     - 22,118

.. list-table:: Hold buffers by path, top (spine)
   :header-rows: 1

   * - Run
     - Change
     - Scan
     - Inputs
     - Macros
     - Register to register
     - All
     - Cells
   * - T13
     - release 1.1
     - 1,650
     - 883
     - 30
     - 344
     - 2,907
     - 19,002
   * - T14a
     - chains ordered behind the tree; load port data gate one level early; margin 3 ps (on R6a)
     - 33
     - 403
     - 59
     - 128
     - 623
     - 16,727
   * - T14c
     - as R6b and R6c (on R6c)
     - 3
     - 290
     - 0
     - 15
     - 308
     - 16,529
   * - T14d
     - constraints read again once wires are known (on R6d)
     - 6
     - 509
     - 0
     - 21
     - 536
     - 16,692
   * - T14e
     - on R6e
     - 12
     - 425
     - 0
     - 16
     - 453
     - 16,661
   * - T14f
     - each chain keeps its last flop (on R6f)
     - 3
     - 335
     - 0
     - 19
     - 357
     - 16,565
   * - T14g
     - margin 6 ps (on R6g)
     - 15
     - 309
     - 1
     - 38
     - 363
     - 16,534
   * - T14h
     - port registers repaired against 14 ps of hold uncertainty in the flow (on R6g)
     - 14
     - 355
     - 1
     - 36
     - 406
     - 16,585
   * - T14i
     - banks repaired against 16 ps of hold uncertainty in the flow (on R6g)
     - 14
     - 393
     - 8
     - 41
     - 456
     - 16,689
   * - T14j
     - load port data gate back on its leaf (on R6g)
     - 8
     - 661
     - 1
     - 41
     - 711
     - 16,785
   * - T14k
     - margin 7 ps (on R6g)
     - 11
     - 724
     - 1
     - 55
     - 791
     - 16,865

Cells are the flow's own count of placed cells without taps and fillers.
T14b stopped at the clock tree stage: the first chain ordering looked for
each chain's ``scan_out`` buffer by name, and repair had renamed or removed
it at the top. T14c is not a valid layout: sign-off reads its hold at -9.1 ps
(below). The power of these layouts was not measured; the workload power
before and after is that of the release runs (``release-1.2.rst``).

Partition input hold budget
---------------------------

The partition's constraints expected every input no earlier than its clock.
An input register then needs its library hold time, the 8 ps uncertainty,
the 6 ps margin and the spread between the reference register's early clock
and its own late one, against only its input buffer. A typical operand bit
at the fast corner, on the trial layout with budgets at half the delivery
that preceded R6a (the router's extraction):

.. code-block:: text

   91.0 ^ g_lane[1].u_lane.aligned_shift[1][0]$_DFF_P_/CLK   reference register, early
   20.0  111.0 v input external delay                          (budget of 20 ps)
   17.5  130.7 v input1213/Y (BUFx4_ASAP7_75t_R)
   12.5  143.2 v hold4460/Y (BUFx2_ASAP7_75t_R)
   108.0 ^ in_b_elements[5]$_DFF_P_/CLK                        capture, late
   8.0 uncertainty, 6.8 library hold time: required 122.8, slack 20.5

At a budget of 0 ps the same path needs some 38 ps beyond the reference
edge and its input buffer gives about 18, hence 489 input buffers. The spine
delivers these groups from its own registers, at least 49.2 ps after the
partition's clock for ``op_*`` at the fast corner in T13 (doc/partition.rst
of release 1.1). The budgets are now that delivery less a quarter, at each
corner (Implementation plan, section Timing budgets); the constraints set
them per sign-off corner and the configuration bounds each group by its slow
figure. Half of the delivery (20 ps) left 198 input buffers, 60% left 58
(R6a) and three quarters 3 (R6b). The three left in R6b and the 0 from R6c on
come from the repair changes below. The top holds the spine to the budgets
through the partition's views and ``make budget-report`` (release run).

Spine scan order
----------------

The chains were stitched by location after the first placement, before the
tree existed. On T13, tracing each scan step (flop to next SI) and the mean
clock arrival of both flops at the fast corner:

.. code-block:: text

   scan steps 3773 with hold buffers 1246 buffers 1652
   same leaf steps 1689 buffers 0
   cross leaf steps 2068 buffers 1629
   skew    -5..0     steps  1658 hold buffers   526
   skew     0..5     steps  1729 hold buffers   685
   skew     5..10    steps   173 hold buffers   285

Skew between the two flops was small; what set the need was the pair's
common clock path. A step on one leaf shares all of it and gets the full
reconvergence credit; a step between leaves carries the sign-off derates on
every buffer below the point where the paths part, up to the tree's root
(a scan step between two load port registers on T13 got 19.4 ps of
reconvergence credit). In the partition 98 of its 111 scan buffers
were on steps between leaves too.

``flow/lib/scan_reorder.tcl`` orders each chain again after the tree is
built and before any hold repair: the same flops, domain and ports; the
flops of each leaf together; the leaves in the tree's depth-first order, so
that a step from one leaf to the next mostly parts at their common parent;
synchronizer pairs kept; the chain starting at the flop nearest its
``scan_in`` pin and ending on the flop that ended it. Steps between leaves
fell from 2,077 to 523 at the top and from 808 to 201 in the partition
(T14f, R6f clock stage logs). Scan hold buffers: 1,650 to 3 at the top and
111 to 11 in the partition. The floorplan check traces the chains in the
clock tree stage's layout (one domain each, at most 350 flops, synchronizer
pairs, every scan flop on a chain), and the scan shift simulation passes
through every chain of both routed netlists (release run).

The first ordering moved the input of the path from the last flop to
``scan_out``. Where repair had put a buffer there that also drives
functional loads, that buffer took the new last flop's output: the
equivalence checker found the partition's netlist after the tree no longer
equal to its RTL
(``write_data[63]`` into an accumulator), while the placed netlist was. Each
chain now keeps its last flop (R6f, T14f), and both routed netlists are
proved equal.

Top hold margin and the crosstalk bound
---------------------------------------

The top repaired hold to 8 ps beyond the uncertainty since T13, because the
wire from ``scan_in[47]`` to ``u_control.u_apb_registers.apb_prdata[19]``,
the first flop of the ``pclk`` chain, lost 5.9 ps of hold to coupling. The
first flop stood far from its pin because the stitch walked each band away
from the edge and back. Chains now start at the flop nearest their pin.

With every path repaired closer to its margin, the crosstalk bound (flat
hold with coupling capacitance grounded at 0, ``make xtalk-check``) showed
the paths whose coupling the margins do not cover. On R6f and T14f, with
sign-off-like extraction of both levels (the views' parasitics), it failed
at -5.1 ps:

.. code-block:: text

   xtalk-check: hold func fast coupling 0 slack -5.1
   u_partition_sw/write_data[13]$_DFF_P_ -> u_partition_sw/u_accumulator1.u_sram/wdata_in[13]   -5.1 (coupling 1: +5.6)
   68 accumulator write data endpoints below 0, and one spine scan step:
   u_load_port.offer_data[97]$_DFF_P_ -> u_drain_collector.drain_data[43]$_DFF_P_/SI            -0.9 (coupling 1: +2.0)

Comparing every hold endpoint within 25 ps of failing at the fast corner
with and without coupling:

.. code-block:: text

   accumulator write data   444 endpoints   largest worth 15.9 ps
   accumulator addresses     80 endpoints   largest worth  9.4 ps
   partition registers    1,657 endpoints   largest worth 11.9 ps, 1.1 ps among those within 12 ps of the margin
   spine                    474 endpoints   largest worth 10.6 ps, 4.3 ps among those within 12 ps of the margin

The accumulators' 64-bit write data runs side by side to the macros' pin
edge. Those paths now get a margin of their own: the partition's flow times
them with 19 ps of hold uncertainty in place of 8, so that with the level's
6 ps margin they end 17 ps beyond the uncertainty (R6g, 178 buffers on macro
paths). The top's margin is 6 ps, from the spine's 4.3 ps plus the 0.9 ps by
which the routed flow read hold better than sign-off (T14f: +2.9 against
+2.0 ps) (T14g).

T14g then failed the bound on ``load_data`` at -2.8 ps at the fast corner and
-3.4 ps at the slow one, with +4.9 and +15.7 ps of flat hold with coupling:
the flat design counts the input delays from a register in a partition,
whose clock takes another branch of the tree, and with no coupling the
branches speed up unequally. The load and micro-op port registers now get a
margin of their own: 14 ps of hold uncertainty in the top's flow (T14h).
T14h failed at -5.2 ps on the element bank's write data from the load port
(``u_load_port.offer_data[153]`` to ``u_bank_b0.u_sram/wd_in[153]``); the
banks' inputs read up to 11.0 ps faster without coupling (T14f), and the
banks' clock pins now get 16 ps of hold uncertainty in the flow (T14i).
T14i failed at -1.0 ps on a scan step from the load port's data registers to
its write buffer (``offer_data[206]`` to ``buffer_data[216]``). Both of the
last two paths start at the data registers that the early data gate clocks
about 10 ps early (next section), so T14j puts the gate back on its leaf.
T14j passed the bound with +0.3 ps at the fast corner, on a scan step
between two clock gates' branches (``u_broadcast.south_b[97]`` to
``far_b[20]``). The margin is 7 ps (T14k), with 1 ps over the derivation for
a rebuild's drift.

Top input ports
---------------

On T13 at the fast corner, sign-off's parasitics:

.. code-block:: text

   160.2 ^ u_bank_a0.group_mismatch[3]$_SDFF_PP0_/CLK       reference register, early
     3.5  163.7 v load_data[5] (in)
    15.6  179.3 v input6700/Y (BUFx2_ASAP7_75t_R)
    17.7  197.0 v hold8081/Y (BUFx4_ASAP7_75t_R)
    16.6  213.6 v hold8082/Y (BUFx4_ASAP7_75t_R)
   151.9 ^ u_load_port.u_data_gate.u_icg/GCLK
   180.5 ^ u_load_port.offer_data[5]$_DFF_P_/CLK           capture, late
   8.0 uncertainty, 7.9 library hold time: slack 17.3

The 256 ``load_data`` registers hang behind the load port's data clock
gate, whose leaves put them about 5 ps after the mean, and the reference
register's clock is timed early while theirs is timed late (about 17 ps of
spread at the fast corner); with the 8 ps margin that took 812 buffers on
256 bits. What was tried and what stayed:

- The reference register (kept): the port delays count from the register
  nearest the mean clock arrival, which the constraints pick as they are
  read. The routed stages read them before the wires, and the flow's
  reference stood 9 ps later than sign-off's, so T14c met hold in the flow
  and missed it at sign-off:

  .. code-block:: text

     flow, load_data[5]       170.8 ^ u_drain_collector.north_align[101]$_DFF_P_/CLK    reference, early
     sign-off, load_data[35]  161.8 ^ u_drain_collector.g_entry[0].entry_data[34]$_DFF_P_/CLK
     fail hold/func/FF: -0.009075 ns, load_data[35] to u_load_port.offer_data[35]$_DFF_P_/D; 207 of 9673 endpoints miss

  The flow now reads the constraints again once wires are estimated or
  extracted (``time_on_wires``), and T14d met hold at sign-off (+3.0 ps,
  flow +2.9 ps).
- An earlier clock (judged and not kept): the data gate hung one level of
  the tree early (T14a to T14i) put the registers 6.5 to 10.8 ps before the
  mean at the fast corner (T14d), within sign-off's port skew limit of
  55.5 ps (20.1 ps worst at the slow corner). They have about 600 ps of
  setup slack from the port. But the paths after them lost the same time,
  and the crosstalk bound read two of them short: into the element banks and
  along the scan chain to the write buffer (previous section). With the gate
  back on its leaf (T14j) the bound passes.
- The margin: 8 ps in T13, 7 ps now, and the port registers 6 ps more in
  the flow for the bound (previous section).

A ``load_data`` bit thus needs about 30 ps from hold buffers at the fast
corner, and a ``BUFx2`` gives 12 to 13 ps, so the input groups keep 724
buffers (T14k), about 2.6 a bit, against 883 on T13. The kit's delay cells
(``HB*xp67``) give more delay a cell, but the flow bars the fractional-drive
cells, and they were not tried.

Register to register
--------------------

Reading the hold-buffered paths of R5 and of R6a/R6b on the routed
partition at the fast corner (its extraction, as sign-off extracts it)
showed most of them far beyond the margin:

.. code-block:: text

   R6b, slack at the fast corner of the paths through each chain of hold buffers
   sram 183 min 19.0 median 31.2 max 57.0
   out   61 min 23.0 median 26.3 max 35.2

   write_data[25]$_DFF_P_ -> u_accumulator1.u_sram/wdata_in[25]
     hold3738, hold3739 (BUFx4), AO21x2, hold3693 (BUFx4), hold3694 (BUFx2)   slack 57.0 (margin 6)

Three causes, each fixed where it acts:

- The router's hold repair pads ends that meet the margin narrowly as well
  as those that miss. ``tools/router_hold.tcl`` keeps it to the ends that
  miss (R6c): 401 to 206 in the partition.
- Before routing, the estimates put the partition's registers 5.4 to
  10.8 ps later at the fast corner than the routed extraction does, the
  accumulators the latest, so repairs after the tree and at global route
  set buffers that the routed wires do not need. Those stages now repair
  only misses beyond 10 ps, and the routed ECO, at the fast corner alone,
  sets the rest to the margin (R6b). The partition's ECO loaded both
  corners and so picked the input delays' reference register for both;
  at the fast corner alone its pick is sign-off's.
- The accumulators' clock: each macro's clock pins hang on a buffer of
  their own, fed beside a leaf, and the accumulators ask 50 ps of hold on
  their inputs. Fed one level of the tree earlier, the macros' paths take
  90 buffers instead of 106 (R6e), against at least 86 ps of setup slack on
  their inputs at the slow corner (R6d). On R6e their clock still arrives
  27 ps after the write data's launch at the fast corner (117.0 against
  90.1 ps), 37 ps of it in their own ``BUFx8``, which drives both clock pins
  (50 fF). A first build of this change left each accumulator's write clock
  pin unconnected (a loop variable reused); the flat clock check found the
  eight pins without an edge, and the layout counts of that build are not
  used.

The spine's register-to-register buffers fell from 344 to 36 with the same
changes (T14h). The partition clock delay buffers were no cause: the top has
inserted none since T11.
