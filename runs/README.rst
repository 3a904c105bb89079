Run records
===========

Each row is one run of the flow on the full-size design at the slow corner
(SS, 0.63 V, 100 C), with OCV, uncertainty, scan flops and clock gates in.
Slack is the worst setup slack of the flow's own timing after the stage,
with placement-estimated parasitics up to routing. Hold is at the fast
corner where the stage reports it. The records listed under the table
explain each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - S1
     - partition
     - synthesis
     - -328 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,977
     - n/a
   * - S2
     - partition
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,523
     - 3,109 cells
   * - S3
     - top
     - synthesis
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,526
     - 22,049 cells and macros
   * - P1
     - partition
     - placement
     - -329
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - P2
     - partition
     - placement
     - +43.1
     - 0
     - not run
     - not run
     - not run
     - 21,862
     - 3,438 (55%)
   * - T1
     - top
     - placement
     - +153.4
     - 0
     - not run
     - not run
     - not run
     - 17,604
     - 36,255 (73%)

Records:

- ``synthesis-first.rst``: runs S1 to S3, the first synthesis of each level,
  the threshold mix and the cell counts.
- ``partition-place.rst``: runs P1 and P2, the lane stage that missed the
  clock and its fix.
- ``top-place.rst``: run T1, the top floorplan with four partitions.
