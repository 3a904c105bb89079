Hand-off set
============

The hand-off run built the hand-off set of both levels from the layouts and
sign-off runs of the release run (R3 and T10), with the top's timing views
and abstract written one corner a session. It ran as ``make handoff`` in the
release run's checkout of commit 7debe33, after the partition's bench
figures had been recorded again and the pictures drawn, so the manifest
marks the tree dirty in those two files. Each of the top's three views took
about 5 seconds, extraction included.

.. code-block:: text

   # commit 7debe335d2c91bdc47432dbae507cab2ccff68dd, tree dirty, 2 tracked files changed
   # run mxu_partition: sign-off verdict PASS, .../signoff/mxu_partition/report.json, written 2026-12-24 05:41 UTC
   # run mxu_top: sign-off verdict PASS, .../signoff/mxu_top/report.json, written 2026-12-24 06:09 UTC
   handoff: 33 files of both levels in build/handoff, listed in build/handoff/MANIFEST.tsv

The GDS, DEF and partition views in the set equal the files that sign-off
judged. The written constraints of every mode passed the check for source
commands and absolute paths, which ``make handoff-sdc-bad`` shows refusing a
file with both. The scan descriptions traced 48 chains and 11,013 scan cells
at the top and 8 chains and 1,810 cells in the partition, each in the order
of the layout's stitch report.

Liberty against the top's own timing
------------------------------------

Each view of the top was compared with the routed top timed on the sign-off
parasitics of its corner, with the same constraints in the same mode (the
flow's, with ``scan_en`` and ``test_mode`` free), at ideal input slews and a
5 fF output load. The table gives the largest difference, Liberty minus
timing, in each port group. Setup and hold are the inputs' constraint arcs,
and late and early the outputs' clock-to-output arcs.

.. list-table:: Largest difference by group (ps)
   :header-rows: 1

   * - Group
     - Check
     - Slow
     - Typical
     - Fast
   * - ``uop_*``
     - setup, hold
     - +2.8, -3.5
     - +2.2, -2.3
     - +2.0, -2.2
   * - ``uop_*``
     - late, early
     - -27.8, +26.6
     - -20.0, +18.4
     - -16.0, +13.6
   * - ``load_*``
     - setup, hold
     - +3.8, +7.9
     - +3.3, +8.2
     - +2.6, +5.4
   * - ``load_*``
     - late, early
     - -35.9, +26.5
     - -25.6, +18.2
     - -20.4, +13.4
   * - ``drain_*``
     - setup, hold
     - -0.3, +2.0
     - -0.2, +1.2
     - +1.0, +1.1
   * - ``drain_*``
     - late, early
     - -46.2, +30.1
     - -32.2, +20.3
     - -24.4, +14.9
   * - ``apb_*``
     - setup, hold
     - +5.8, -4.0
     - +5.0, -3.2
     - +5.1, -2.6
   * - ``apb_*``
     - late, early
     - -15.8, +12.9
     - -11.2, +8.5
     - -8.7, +6.0
   * - ``bist_*``
     - late, early
     - -14.4, +10.4
     - -10.4, +6.9
     - -8.1, +4.9
   * - ``scan_in*``
     - setup, hold
     - +6.2, -5.0
     - +4.1, -3.8
     - +3.0, -3.0
   * - ``scan_out*``
     - late, early
     - -41.1, +36.5
     - -29.8, +25.5
     - -24.3, +18.6
   * - ``scan_en``
     - setup, hold
     - +0.4, -0.0
     - -0.1, -0.1
     - -0.1, -1.4
   * - ``test_mode``
     - setup, hold
     - +4.6, -1.6
     - +2.8, -1.1
     - +2.1, -0.7

41 of the 78 figures lie beyond 5 ps, and each is a finding. All but five
are clock-to-output arcs: every late one is below the top's own timing and
every early one above it, by roughly the 5% on-chip variation, because the
router writes the constraint arcs with the constraints' derates and the
clock-to-output arcs without them (on R2 and T8, timed again with every
derate at 1, the outputs agreed within 10 ps apart from ``drain_*``). The
largest, on ``drain_*`` (-46.2 ps late at the slow corner), keeps a further
gap that is likely the output load: the view indexes its load from the
pin's own wire capacitance, and it was read at the 5 fF of the constraints.
The five input figures beyond 5 ps are ``load_*`` hold (+7.9 ps at slow,
+8.2 at typical, +5.4 at fast), ``scan_in*`` setup (+6.2 ps at slow) and
``apb_*`` setup (+5.8 and +5.1 ps), all pessimistic in the view. The
``scan_in*`` hold arcs are optimistic by up to 5.0 ps. None of these was
traced further. The integration notes ask for a 5% derate on the block's
arcs and for margin at ``scan_in`` and ``drain_data``.

The view also holds setup arcs of ``rst_n`` and ``presetn`` and a ``pclk``
hold arc of ``scan_en`` that the comparison has no clocked path for, since
the top bounds the resets with a maximum delay only. The router warned that
its timing model leaves out path exceptions with ``-through`` or ``-to``,
which the top's crossing bounds use, so the view may be tighter than the
top across the two clocks.

Since this run
--------------

The views are now written with the sign-off derates on every arc and with
the mean register arrival as their clock tree paths, the constraints are
written for each mode and corner and read back against sign-off, and the
netlists are proven equal to sign-off's (``make handoff-sdc-readback``,
``make handoff-netlists``). On the release 1.0 layouts and constraints, the
read-back of all 18 files agreed with sign-off within 0.008 ps at every
endpoint, and the four netlist proofs passed. Of the items below, the
reference register and the netlists are thereby settled.

A hand-off set was then built from R4 and T11 at commit d6f253f, with
``make -j3 handoff handoff-sdc-bad handoff-sdc-readback-bad
handoff-netlist-bad`` (6 min 12 s). It wrote 45 files, and every check
passed:

.. code-block:: text

   sdc_readback: mxu_top func FF: setup +410.161 ps (sign-off +410.161), hold +9.540 ps (sign-off +9.540), 20042 endpoints within 0.001 ps, reference gaps clk +0.000/+0.000, pclk +0.000/+0.000: PASS
   sdc_readback: mxu_partition shift FF: setup +3839.796 ps (sign-off +3839.796), hold +7.172 ps (sign-off +7.172), 7728 endpoints within 0.002 ps, reference gaps clk +0.000/+0.000: PASS
   handoff-sdc-bad: PASS, the bad file was refused
   handoff-sdc-readback-bad: PASS, both files with a moved budget were refused
   handoff-netlist-bad: PASS, all 8 bad copies refused
   handoff: 45 files of both levels in build/handoff, listed in build/handoff/MANIFEST.tsv

All 36 read-backs (two levels, three modes, three corners) agreed with
sign-off within 0.002 ps at every endpoint. The netlist proof records are
built but not yet listed in the manifest, and the set still holds the old
table lookup of the top's Liberty.

A wrapper check of both levels' views was run outside the repository on the
release 1.0 views and constraints: each view placed as one cell in ``sta``,
timed per mode and corner, against the routed level on sign-off's
parasitics and again on the router's own extraction. It traced the -46.2 ps
of ``drain_*`` at the slow corner to three parts: -20.6 ps from the table
lookup above, which read the table at 5 fF without the pin's own 5.99 fF of
wire, -27.7 ps from the missing derate, and +2.0 ps from extraction. With
the derate applied, every group agreed within 1.1 ps on the router's own
extraction except the top's ``load_*`` hold arcs, whose falling arcs read up
to 10.1 ps pessimistic; on sign-off's parasitics the router's extraction
left up to 12.3 ps on ``drain_*`` at the slow corner.

Release 1.1
-----------

The wrapper check is now ``make handoff-views``, part of ``make handoff``,
with the lookup gone. Run on the views of R4 and T11 it still found six
groups beyond 5 ps, with two causes, both fixed in the way the views are
written:

- Extraction. The router's extraction of the routed partition holds 17.10 pF
  over all nets against 15.56 pF in sign-off's (6.11 against 6.23 Mohm),
  and the partition's ``drain_data`` and ``scan_out`` groups differed by up
  to 7.0 ps at the slow corner, the top's ``drain_*`` by 7.2 ps and
  ``scan_in*`` by 6.9 ps, all of it extraction. Each routed DEF is now
  extracted for its views in OpenROAD with the kit's rules and the
  platform's via resistances (``flow/lib/view_parasitics.tcl``), which gave
  sign-off's parasitics net for net at both levels.
- Joined inputs. The top's ``load_*`` hold (-11.9 ps at ``load_addr[2]``,
  -14.8 ps of it the view's own) came from AO32x1 ``_15799_``, whose A2 and
  A3 share one net: the router timed the two inputs as switching together,
  on the cell's fastest conditional arc, 13.7 ps faster on a falling input
  than sign-off's timer, which takes the default arc. The router now times
  each input on its own arc while it writes the views
  (``tools/router_views.tcl``), and the view's arc agreed within 0.1 ps.

On the release run's views every group agrees within 0.4 ps at the
partition and 0.7 ps at the top, and the findings list is empty
(runs/release-1.1.rst). The netlist proofs and the view comparisons are in
the manifest.

Not checked in this run
-----------------------

Each item below is settled in release 1.1: the written constraints are read
back against sign-off within 0.002 ps at every endpoint, with the reference
register's arrival gap measured at 0, the views are timed in a wrapper, the
netlists are proven equal to sign-off's, and the clock tree paths give the
mean arrival.

- The written constraints were not read back by sign-off. In the ``func``
  file the ``clk`` budgets refer to
  ``u_drain_collector.return_last[3]$_DFF_P_/CLK``, where sign-off's own
  session at the slow corner chose
  ``u_drain_collector.g_entry[0].entry_data[65]$_DFF_P_/CLK``; the ``pclk``
  budgets refer to the same register in both. Both are chosen as nearest the
  mean clock arrival, the file's in a session that holds no parasitic
  corner of its own. The arrival gap between them was not measured.
- No timer read the top's Liberty in a wrapper, so the comparison rests on
  this record's own table lookup.
- The netlists with and without supply pins were not proven equal to the
  sign-off netlist. They are written from the same routed database.
- The Liberty's clock tree paths of ``clk`` are the earliest and latest
  registers with the 5% derate (315.6 and 390.9 ps at slow), not their mean.
