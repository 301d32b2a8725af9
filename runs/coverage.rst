Coverage
========

``signoff run signoff/gse_slice.toml --only coverage`` and the same for
``signoff/gse.toml`` measure line and branch coverage of the twelve bench runs
on RTL. Both levels pass the 90% bars with the bench as it stands, so no run
was added.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - Slice (``gse_slice``)
     - 100% (578 of 578)
     - 99.6% (253 of 254)
   * - Top (``gse``)
     - 100% (1064 of 1064)
     - 99.8% (447 of 448)

The one branch not reached at either level is the saturation arm of the
channel sum in ``gse_accumulate_add.sv`` line 16. It cannot be reached by a
well-formed or malformed tile. A tap adds at most 2044 to a channel sum and at
most 1024 taps reach one output pixel in a tile, so a channel sum stays at or
below 2,093,056, under the saturation point of 2^21 - 1. A tile never holds
more than 1024 source pixels, because a late tile ends at its beat count. The
arm is kept because the specification asks for saturating sums.

The tool reports two points in constant functions at the top that it does not
count.
