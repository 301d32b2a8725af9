Top routing and GDS on the routed slice's views
===============================================

The top was run from commit 3a94c11's flow configuration on the views of the
slice of 7b3fbdd (work area ``build/topflow_full``, 7 threads; the tree step
is in top-cts.rst). The register tree came out 2 delay buffers shorter than
the tree builder made it::

   [INFO FLW-0963] block latency, slow: 9234 registers 83.8 ps behind 6 blocks' registers (insertion 252.3 ps); delay buffers of 24.1 ps
   [INFO FLW-0963] block latency, fast: 9234 registers 1.3 ps behind 6 blocks' registers (insertion 165.4 ps); delay buffers of 13.0 ps
   [INFO FLW-0964] block latency: 2 of 15 delay buffers taken out

Hold repair after the tree finished within its buffer limit but not within
its margin::

   [INFO RSZ-0046] Found 3763 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8986 hold buffers.
   worst slack max -70.42
   worst slack min -59.39

A test of the tree builder's ``-balance_levels`` on the same placement, meant
for the late clock-gated trees, left every register group's arrival
unchanged to the picosecond (mean, least and most per top-level module), so
it is not used.

Global route
------------

Global routing took 10 minutes and 23 of its 30 extra iterations to clear
its overflow; the overflow lay along the slices' edges next to the spine,
where a cell of the routing grid has no capacity left (``capacity:0`` at
y = 123.7 to 124.3 um). The final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1631582        448647           27.50%             0 /  0 /  0
   M3             2025880        205199           10.13%             0 /  0 /  0
   M4             1547908        388780           25.12%             0 /  0 /  0
   M5             1502828        198667           13.22%             0 /  0 /  0
   M6              984553        162283           16.48%             0 /  0 /  0
   M7              870712           948            0.11%             0 /  0 /  0
   Total          8563463       1404524           16.40%             0 /  0 /  0

runs/gse_congestion.png is the congestion map (``make top-congestion``: the
database after global routing, routed globally again in the picture's
session with the platform's layer settings). The slices show as full, since
their area is blocked to the top's wires; the hot areas are in the spine's
east half, about the normalizers and the egress, and at the slices' edges. The
picture was since replaced by the map of the release build of f624828,
and then by that of the build of 05b53a4 (runs/release.rst), whose hot
areas lie in the same places.

Repair on global-route parasitics left setup at -131.4 ps (``scan_out[8]``,
-815.5 ps in all) and hold at -55.7 ps (``u_ingress.entry[430]``, -21.6 ns in
all): it inserted 537 more hold buffers and could repair no more within its
margin. The hold misses are the three groups of top-cts.rst: slice outputs
into the top's registers, the ingress's gated trees, and the ``s_axis``
inputs into the gated ``entry`` registers, which are clocked later than the
mean arrival that the input budget counts from.
