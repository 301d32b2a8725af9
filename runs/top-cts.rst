Top scan stitching and clock tree
=================================

The first top run with scan chains and a clock tree was made from commit
c71e9fa with the scan stitcher of 63c5f00 (work area ``build/topflow``, 4
threads). It read slice views written from the slice's placement, before the
slice had a clock tree, so its timing through the slices is not meaningful.
The run was kept going for its layout figures.

Stitching gave the top's two chains::

   [INFO FLW-0936] scan chain 12 on clk: 9234 flops
   [INFO FLW-0936] scan chain 13 on ring_clk: 194 flops

The six slices are hardened blocks, so the hook that holds memory clock pins
out of the tree builder also held out the slices' ``clk`` pins and joined
them to the nearest register leaf afterwards::

   [INFO FLW-0951] macro clock pins held out of the tree: 6

The skew report after the tree shows what that costs::

   Clock clk
   2655.22 source latency g_slice[0].u_slice/clk ^
   -393.53 target latency g_row[0].u_drain_spine.merged[0][53]$_DFF_P_/CLK ^
   2260.33 setup skew

The 2,655 ps is the placed slice's unbuffered clock net as its view gives it.
With the routed slice's views the slice's own insertion delay is about 300 ps,
and the top must then clock the slice pins that much ahead of its own
registers. Joining them to a leaf does the opposite. The next run connects
each slice's clock pin to a tree point whose latency is the top's register
latency less the slice's insertion delay from its view.

Hold repair after the tree added 11,298 buffers (7,386 endpoints), most of
them on paths out of the slices, which the stale views make look early.

Not measured in this run: routed timing, the congestion map after global
route and everything after it, which the run had not reached when this record
was written.
