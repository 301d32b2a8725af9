Runs
====

One row for each run that decided something. Times are setup at the slow
corner with ideal clocks unless the stage says otherwise; a dash marks a
figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice first synthesis
     - before 328c4de
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 48,362
     - synthesis-first.rst
   * - slice first placement
     - before 328c4de
     - placement
     - -251.6
     - -53,516
     - -
     - -
     - -
     - about 48,000
     - slice-place.rst
   * - slice placement
     - b6e4a62
     - placement, global route
     - +29.3
     - 0
     - -
     - 0
     - -
     - 48,857 synthesised
     - slice-place.rst
   * - bench, one normalizer, 8 slices
     - before e31f3a0
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-splat-rate.rst
   * - top first synthesis, two normalizers
     - c4a08d3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,607
     - synthesis-first.rst
   * - top placement
     - b6e4a62
     - placement
     - -208.6
     - -651,924
     - -
     - -
     - -
     - 45,607 synthesised
     - top-place.rst
   * - top placement
     - 85924df
     - placement
     - -23.5
     - -33.5
     - -
     - -
     - -
     - 45,607 synthesised
     - top-place.rst
   * - mutants, both levels
     - c4a08d3
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
