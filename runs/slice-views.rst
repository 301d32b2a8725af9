Slice views against flat timing
===============================

Flat timing of the top of the abac8d2 build after its hold ECO (runs/flat-timing.rst)
missed hold in shift mode at FF on two scan inputs of slice 5, where the
top's own sign-off run, which times the slice through its Liberty view,
read them as passing:

.. code-block:: text

   flat timing, shift FF:  scan_in[10] -> g_slice[5].u_slice/u_accumulate.gen_lane[0].u_lane.hold_sum[15]/SI   -6.3 ps
   top sign-off, shift FF: scan_in[10] -> g_slice[5].u_slice/scan_in[0]                                      +18.7 ps

This record traces the 25 ps between the two to three causes, two in the
view and one in the top's clock tree, and gives the fixes of 0765900 and
6a4ee80. Everything below was run on the cached build of abac8d2
(``build/flow``, ``build/topflow``, ``build/topflow_eco``) with scratch
output folders under /var/cache; the release build with these fixes had
not finished when this record was written.

The view leaves out the slice's derates
---------------------------------------

OpenSTA's ``write_timing_model`` moves the SDC's derating factors, port
delays and port loads aside while it builds the model
(``MakeTimingModel::saveSdc`` in OpenSTA's search/MakeTimingModel.cc), so
the setup and hold constraints that it writes for each input carry no
on-chip variation of the clock and data paths inside the slice. A top
applies its own derates to the view's delay arcs, but never to its check
arcs. Writing the fast view of the slice once with the derates set and once
after ``unset_timing_derate`` gave the same file, value for value.

Fix (0765900, flow/scripts/views.tcl): each input's worst setup and hold
slack is taken in the view's own session with the SDC's derates and
without them, and the difference is added to that input's setup and hold
constraints in the written view. On the slice of abac8d2 the largest
differences were:

======= ============= ============
View    Setup (ps)    Hold (ps)
======= ============= ============
slow    53.4          24.7
typical 35.3          18.3
fast    27.8          14.7
======= ============= ============

A procedure checks that every input with a difference had constraint
values to change, and ``make check-view-deltas`` (in CI) runs the
correction on a small Liberty file and on one whose constraints carry
another timing type; it was seen failing on a copy of views.tcl whose
correction adds nothing and on one that writes no clock limit.

The first model of a session is written from stale slews
--------------------------------------------------------

In the same experiment the clock-to-output arcs came out 16.2 to 38.6 ps
lower (all 199 outputs, fast view) when ``write_timing_model`` was the
first timing command of the session than when any slack query came first.
The session's own path to ``scan_out[0]`` arrived at 289.65 ps; the first
model gave 262.33 ps at the smallest load and the later one 288.73 ps.
Every later write in the first kind of session repeated the low figures.
The model builds each output arc from the output driver's input slew as
the timer's graph holds it, and before the first timing update there is
none. The old views were written that way, so the top read the slice's
outputs up to 39 ps early: optimistic for setup and pessimistic for hold
at the top.

Fix (0765900): the slack queries of the derate correction run first, so
the model is written after a timing update. The view's arcs then agree
with the session's own paths.

The view's clock edge is ideal, the top's is not
------------------------------------------------

The view's constraints are scalars taken at the clock port's transition,
which is an ideal edge where none is set. At the slice's fast corner the
hold slack of ``scan_in[0]`` fell by 4.6, 7.9 and 10.3 ps as the clock
port's transition went from 0 to 20, 40 and 60 ps, while a data edge of 20
and 40 ps raised it by 6.2 and 10.9 ps.

In the routed top the clock reached slice 5 with 137.7 ps of slew (the
larger of SS and FF on sign-off's parasitics; the flat session at FF read
139.5 ps at the slice's first clock buffer), behind two buffers that the
placement's repair had put on the wire for the signal slew limit, a BUFx16f
and a BUFx12f:

.. code-block:: text

   clkbuf_leaf_9_clk -> max_length16649 (BUFx16f) -> 146 um -> wire16648 (BUFx12f) -> 88 um -> g_slice[5].u_slice/clk

and the slice's first clock buffer then took 29.4 ps against about 15 ps
for its twins. Slew at the six slices' clock pins of the routed top after its ECO, the
larger of SS and FF on sign-off's parasitics (``build/signoff/gse``):

======== =========
Slice    Slew (ps)
======== =========
0        55.5
1        104.2
2        21.5
3        60.5
4        24.9
5        137.7
======== =========

Sign-off's clock slew figure (41 ps) counts register clock pins, and the
signal limit of 320 ps is far above these, so no check saw them.

Fix (6a4ee80, with the cell, length and own driver of 0c51c46):

* flow/scripts/cts_block_wires.tcl gives each block clock pin a driver of
  its own close by (a quarter of the length below away at most) where it
  shares its net or its driver stands farther, and buffers every stretch
  of the chain from the tree's shared buffers to the pin that is longer
  than ``CTS_BLOCK_WIRE_UM``, one buffer at a time half way along the
  stretch. It runs in the top's post-tree hook before the latency balance
  against the slices, and again after the long-net repair.
* The views are taken at a 30 ps edge on the clock port
  (``VIEW_CLOCK_SLEW``), about what the top now gives the slices' clock
  pins, and each view's clock pin carries a ``max_transition`` of 60 ps,
  the specification's clock-pin slew, so that sign-off's slew check fails
  a top that gives a slower edge there.

The cell and the length were chosen for the latency as much as for the
edge. The hook was run on the tree of abac8d2 (its ``4_1_cts.odb``, one
OpenROAD session a setting, slow corner, placement parasitics; /var/cache/clk)
and the pins' slew and arrival read after it:

===================== ======= ========================== ===============================
Cell, length          Buffers Slew at the pins (ps)      Arrival at the pins, SS (ps)
===================== ======= ========================== ===============================
none (abac8d2 tree)   0       21.2 to 120.6              368.6 to 462.8 (444.0 at 5)
BUFx12 LVT, 35 um     19      21.2 to 32.5               364.4 to 644.0 (644.0 at 5)
BUFx12f SLVT, 60 um   8       21.2 to 51.4               367.7 to 474.5
BUFx16f SLVT, 60 um   8       21.2 to 49.8               367.7 to 479.2
BUFx24 SLVT, 80 um    6       21.2 to 49.0               367.7 to 481.8
BUFx16f SLVT, 80 um   6       21.2 to 26.4               367.7 to 477.2 (451.5 at 5)
===================== ======= ========================== ===============================

The BUFx12 setting, which 6a4ee80 had, put slice 5's pin 200 ps later and
spread the six pins over 280 ps against 95 ps; in a full tree step it left
setup at -64.9 ps and hold at -45.7 ps with 13,537 hold buffers. The last
row is the one kept (``CTS_BLOCK_WIRE_UM = 80``, ``CTS_BLOCK_WIRE_CELL =
BUFx16f_ASAP7_75t_SL``), with the own driver near each pin; the other rows
were taken before that rule and leave slices 1 and 5 near 50 ps.

The top's tree step of abac8d2 was run again from its placement with the
kept setting (``make top-do-4_1_cts``, /var/cache/ctstry, 12 threads, 11.4
minutes), and once with the hook's length set out of reach (100,000 um, so
that only the two pins on shared nets get their own driver; /var/cache/ctstry2,
3 threads) to separate the hook from the other change since abac8d2, the
tree's clock nets without the non-default rule (``CTS_CLOCK_NDR = 0``):

=========================== ========== ========= ======== ============
Tree step                   Setup (ps) Hold (ps) Hold     Delay buffers
                                                 buffers  taken out
=========================== ========== ========= ======== ============
abac8d2 (build/topflow)     -23.2      -26.1     8,451    2 of 15
hook at 80 um               -23.2      -37.3     8,791    2 of 15
hook out of reach           -23.2      -37.3     8,805    2 of 15
=========================== ========== ========= ======== ============

Both end on the ``s_axis`` inputs into the ingress entry registers, which
the routed hold ECO repaired in the abac8d2 build. The hook itself changes
nothing at this stage. The other differences from the abac8d2 step, the
tree's clock nets without their double spacing and the thread count (10
there), were not separated; the routed build will show what the 11 ps of
hold come to.

What the view fixes alone changed
---------------------------------

The top's timing sign-off of abac8d2 after its ECO was run again with the
slice views of 0765900 (derate correction and timing update, still an
ideal clock edge; ``--only timing -D views=...``, /var/cache/vtest/so):

==================================================== ========= =========
Hold at shift FF                                     Old views New views
==================================================== ========= =========
``scan_in[10]`` -> ``g_slice[5].u_slice/scan_in[0]`` +18.7 ps  +7.5 ps
``scan_in[11]`` -> ``g_slice[5].u_slice/scan_in[1]`` +17.2 ps  +8.6 ps
==================================================== ========= =========

The rest of the 25 ps is the clock edge: 137.7 ps at the pin against an
ideal one in the view. The worst slacks of every mode and corner stayed
the same, since they lie elsewhere. The views with the 30 ps edge were
written (/var/cache/vtest/new2: ``scan_in[0]`` hold 104.5 ps at FF against
86.8 ps in the old view, clock-to-output 5.8 ps later) but not timed at
the top, since the top of abac8d2 still has the slow edges.

Open
----

* Both fixes, and the output load left out of the views since 065604c,
  have been through the routed top of the release build of f624828
  (runs/release.rst): flat timing there passes at SS and misses hold at FF
  by up to 3.1 ps on three paths from slice 2, against -40.8 ps at SS and
  -28.9 ps at FF before.
* The views stay scalar in the clock edge: a top whose edge at a slice
  pin differs from 30 ps is read about 0.2 ps of hold per ps of
  difference away from flat timing, which ``make check-flat-timing``
  measures.
* The top's own views carry clock-tree arcs that disagree with its
  sign-off (runs/closure-top.rst); the timing update did not change them
  (/var/cache/vtest/handoff, same 292.5 and 384.6 ps at SS).
