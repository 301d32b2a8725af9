Sustained splat rate and the number of normalizers
==================================================

The first top RTL shared one normalizer between both slice rows. With eight
slices the run ``+test=sustained`` failed::

    BENCH FAIL 8254.770 ns splat_px_per_kcycle 1260.3 below the goal of 1300

Every output pixel matched the model. The round-robin ingress keeps the
slices in step, so all of them finish a tile within a few cycles and ask to
drain together. With one normalizer the last slice of a round waited about
950 cycles; its splat FIFO (42 groups) and beat buffer filled, and the
fabric then waited 89 cycles a round with a beat for that slice
(``s_axis_tvalid`` high, ``s_axis_tready`` low).

The fix was the specification's structure, one normalizer per row, which
halves the wait. Results of the bench on each tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slices
     - Splat px/kcycle
     - Sample px/kcycle
     - Goal
   * - one normalizer (working tree of 06:10)
     - 8
     - 1260 (fail)
     - 1530
     - 1300
   * - two normalizers, egress depth 6
     - 8
     - 1333
     - 1600
     - 1300
   * - two normalizers, egress depth 4 (commit c4a08d3)
     - 6
     - 1287
     - 1497
     - 1200

A one-normalizer top would have saved about 19,000 cells, but at six slices
the slices themselves bound the rate (1.30 px/cycle), so any drain wait
lowers it directly. The egress buffer depth of four beats runs a drain at
about 89% of full rate and saves about 1,500 cells against depth six; depth
five gave 1310 at six slices.
