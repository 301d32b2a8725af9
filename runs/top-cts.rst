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

Hold repair after the tree then ran out of buffers and stopped the run::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11298 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoint was ``g_slice[0].u_slice/in_data[191]`` at -2,083 ps,
which is the stale view's 2.6 ns of clock latency inside the slice seen as a
hold requirement at the slice's inputs. No buffer chain can repair that, and
none should: the view was written before the slice had a tree.

The run therefore ended in the clock tree step. The slice views have since
been written again from the routed slice (``make slice-views``, one corner a
session), and the top must be rebuilt on them, with the slices' clock pins
kept on the tree builder's macro tree or placed by latency as above. Global
route, the congestion map (R13), routing and the top's sign-off run are
still to come.
