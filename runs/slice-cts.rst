Slice scan stitching and clock tree
===================================

The first slice run with scan chains and a clock tree was made from commit
7b3fbdd (work area ``build/flow``, 8 threads). Chains are stitched on the
global placement by the project's own script, and the memories' clock pins
are held out of the tree builder and joined to the nearest register leaf
afterwards. Timing repair runs after the SDC has been read again on the
built tree.

Stitching gave two chains of 3,646 flops on ``clk``::

   [INFO FLW-0936] scan chain 0 on clk: 3646 flops
   [INFO FLW-0936] scan chain 1 on clk: 3646 flops

The tree builder made one tree for the free registers and one behind each of
the six clock gates. The twenty memory clock pins landed on eight leaves of
the free tree, for example::

   [INFO FLW-0952] u_sb0.u_macro/clk on clknet_leaf_65_clk_regs

Hold repair after the tree then added far more buffers than expected::

   [INFO RSZ-0046] Found 5150 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10342 hold buffers.

Of the buffers that end on a register, 3,366 drive a scan input (SI) and 610
a data input. The chains ran in a plain serpentine over every flop, so most
hops joined a gated branch to a free one or to another gate's branch, and
each such hop saw the skew between branches. The 15 ps hold margin then
caught nearly every hop, since the direct QN to SI wire has almost no delay.

Two changes followed. The stitcher keeps the flops of one clock gate together
and runs the serpentine within each group, so a chain crosses between
branches only a few times. The hold margin was lowered to 8 ps, which still
covers the 4 to 6 ps by which hold inside a block reads worse in flat timing.
A second run from the global placement onwards (``build/flow_v2``, 4 threads,
commit 63c5f00) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints
     - Hold buffers
     - Ending on SI
     - Setup after repair
     - Hold after repair
   * - 7b3fbdd
     - 5,150
     - 10,342
     - 3,366
     - +2.69 ps
     - +14.29 ps
   * - 63c5f00
     - 1,726
     - 3,994
     - 322
     - +0.39 ps
     - +7.69 ps

Setup and hold are from placement parasitics, with both corners loaded. The
figures after routing and at sign-off are in runs/signoff-slice.rst.
