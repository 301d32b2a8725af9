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

Second tree, on the routed slice's views
----------------------------------------

The top was rebuilt from commit 7a6a00f on the views written from the
routed slice of 7b3fbdd (work area ``build/topflow_full``, 7 threads), with
the slices left on the tree builder's macro tree, which clocks a block's pin
early by the insertion delay its view states. Hold repair after the tree
stopped again at its buffer limit::

   [INFO RSZ-0046] Found 3924 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11388 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with the worst endpoint at -130 ps and -32.8 ns of hold left. A session on
the built tree (``report_clock_latency``, ``get_property arrival_max_rise``
over every register clock pin, placement parasitics, slow corner) shows
where the time goes:

- The tree builder put 15 delay buffers (about 21 ps each at the slow
  corner) ahead of the register tree's root. The top's registers were
  clocked 768 ps after the clock port on average (650 to 850 ps), the
  slices' pins at 369 to 486 ps. The slice's registers follow its pin by a
  mean of 252 ps at the slow corner (its view's min and max clock tree paths,
  186 and 319 ps) and 165 ps at the fast one, so the top's registers stood
  88 ps behind the slices' at the slow corner and 3 ps at the fast one, on
  average, and up to about 170 ps for a late top register and an early slice.
- The slices' pins are spread by 117 ps among themselves.
- The clock-gated trees in the ingress (``skid_clk``, ``entry_clk``, 524 and
  525 registers) are late against the rest.

The 1,781 endpoints within 10 ps of hold, by start point (fast corner,
placement parasitics):

======================== ===== ============ ===========
Start                    Count Worst (ps)   Mean (ps)
======================== ===== ============ ===========
slice outputs              384     -156.8       -55.8
``u_ingress.skid``         525     -127.0       -77.0
``s_axis_tdata`` inputs    512      -93.8       -81.2
``u_normalizer``           225      -65.7       -21.1
others                     135      -58.9        small
======================== ===== ============ ===========

Changes for the next run (flow/gse/config.mk, flow/scripts):

- cts_block_latency.tcl takes delay buffers out of the chain ahead of the
  register tree until the top's mean register arrival lies as far ahead of
  the slices' registers at the slow corner as behind them at the fast one.
  On the tree above it takes out 2 of the 15, which leaves the top's
  registers 59.7 ps behind at the slow corner and 12.1 ps ahead at the fast.
  This is a small step: the spread among the slices' pins and the late gated
  trees are not addressed by it.
- repair_tolerant.tcl lets hold repair that meets its buffer limit keep what
  it repaired and the run go on, after the tree and at global routing, so
  that the top reaches sign-off, which measures the misses. They stand in
  signoff/pending.
