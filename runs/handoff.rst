Hand-off set
============

The hand-off run built the hand-off set of both levels from the layouts and
sign-off runs of R2 and T8, with the top's timing views and abstract written
for the first time. It ran as
``make -j 3 LAYOUT_THREADS=1 handoff HANDOFF=build/h3/handoff TOP_VIEWS=build/h3/top-views``
on a tree at commit c3f38a5 with uncommitted changes, and took 1 minute 41
seconds. Each of the top's three views took 3 seconds, extraction included.

.. code-block:: text

   # commit c3f38a5dcd6218e44d28d133fba20ed644b03e2d, tree dirty, 12 tracked files changed
   # run mxu_partition: sign-off verdict PASS, .../signoff/mxu_partition/report.json, written 2026-12-24 01:09 UTC
   # run mxu_top: sign-off verdict PASS, .../signoff/mxu_top/report.json, written 2026-12-24 02:15 UTC
   mxu_top/mxu_top.gds   88350076  c97a2e4b...  mxu_top:build/layout/mxu_top/final.gds
   handoff: 33 files of both levels in build/h3/handoff, listed in build/h3/handoff/MANIFEST.tsv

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
     - +2.1, -2.8
     - +1.6, -1.6
     - +1.4, -1.4
   * - ``uop_*``
     - late, early
     - -37.9, +19.3
     - -26.3, +13.3
     - -19.6, +9.8
   * - ``load_*``
     - setup, hold
     - +4.1, +15.2
     - +2.9, +10.7
     - +2.1, +7.6
   * - ``load_*``
     - late, early
     - -35.5, +25.5
     - -25.7, +17.5
     - -19.6, +12.4
   * - ``drain_*``
     - setup, hold
     - -0.9, -1.2
     - -1.7, -1.1
     - -1.6, -0.7
   * - ``drain_*``
     - late, early
     - -54.5, +27.5
     - -37.2, +18.9
     - -27.1, +14.3
   * - ``apb_*``
     - setup, hold
     - +5.7, +1.6
     - +4.0, +1.7
     - +3.1, +1.1
   * - ``apb_*``
     - late, early
     - -10.7, +13.3
     - -7.3, +8.9
     - -5.5, +6.2
   * - ``bist_*``
     - late, early
     - -9.7, +11.8
     - -6.6, +7.8
     - -5.0, +5.6
   * - ``scan_in*``
     - setup, hold
     - +8.5, -6.8
     - +5.9, -5.1
     - +4.2, -4.0
   * - ``scan_out*``
     - late, early
     - -36.9, +32.5
     - -27.3, +22.3
     - -21.8, +16.7
   * - ``scan_en``
     - setup, hold
     - +7.3, -3.5
     - +4.2, -2.9
     - +1.2, -2.4
   * - ``test_mode``
     - setup, hold
     - +11.1, -2.5
     - +4.3, -2.1
     - +3.1, -1.7

45 of the 78 figures lie beyond 5 ps, and each is a finding. Every late
clock-to-output arc is below the top's own timing and every early one above
it, by roughly the 5% on-chip variation. Timed again at the slow corner with
every derate set to 1, the outputs agreed within 10 ps, apart from
``drain_*`` at -27.0 ps, while the inputs' setup and hold arcs moved 12 to
44 ps apart. The router therefore writes the constraint arcs with the
constraints' derates and the clock-to-output arcs without them. The
remaining ``drain_*`` difference is likely the output load. The view indexes
its load from the pin's own wire capacitance, and reading it at the 5 fF
that the constraints put on the port left a 27 ps gap. That reading was not
checked against a timer that reads the view.

The inputs' largest differences, ``load_*`` hold (+15.2 ps) and
``test_mode`` setup (+11.1 ps), make the view pessimistic. ``scan_in*``
hold (-6.8 ps at slow, -4.0 ps at fast) makes it optimistic. These were not
traced to a cause. The integration notes ask for a 5% derate on the block's arcs and for margin at
``scan_in`` and ``drain_data``.

The view also holds setup arcs of ``rst_n`` and ``presetn`` and a ``pclk``
hold arc of ``scan_en`` that the comparison has no clocked path for, since
the top bounds the resets with a maximum delay only. The router warned that
its timing model leaves out path exceptions with ``-through`` or ``-to``,
which the top's crossing bounds use, so the view may be tighter than the
top across the two clocks.

Not checked
-----------

- The written constraints were not read back by sign-off. In the ``func``
  file the ``clk`` budgets refer to
  ``u_drain_collector.north_align[56]$_DFF_P_/CLK``, where sign-off's own
  copy of T8 chose ``u_load_port.forward_b_data[30]$_DFFE_PP_/CLK``. Both
  are chosen as nearest the mean clock arrival. The arrival gap between them
  was not measured.
- No timer read the top's Liberty in a wrapper, so the comparison rests on
  this record's own table lookup.
- The netlists with and without supply pins were not proven equal to the
  sign-off netlist. They are written from the same routed database.
- The Liberty's minimum clock tree path of ``clk`` (244.6 ps at slow) lies
  below the earliest register arrival of T8 (337.3 ps). The cause was not
  traced.
