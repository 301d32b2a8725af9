Top placement at 888.9 ps
=========================

The top is synthesised with the six slices as black boxes read through views
of a placed slice (``flow/scripts/slice_views.tcl``: one corner per session,
from the slice's SDC without its driving cell), floorplanned with the slices
in two rows about the spine and placed timing-driven at the slow corner with
ideal clocks, 27 ps uncertainty and 5% derates.

Outline: die 553.392 x 316.440 um, core 5.4 to 547.992 by 5.4 to 311.040 um;
slices 173.722 x 117.311 um, upper row R0 at y 193.32, lower row MX at
y 5.4, columns at x 5.616, 189.648 and 373.680, channels 10.31 um; spine
70.6 um tall. Signals route on M2 to M7; M8 and M9 carry only the grid, fed
from 77 bumps on a 50 um checkerboard (156 VDD and 152 VSS feed points
written by ``flow/scripts/bumps.tcl``). Spine order was left to timing-driven
placement; flip-flop centroids run west to east: ingress at x 144, ring node
and memory test at 244 to 276, drain spines and normalizers at 353 to 390,
egress at 494.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 1 (working tree, smaller top)
     - first run
     - -172.5
     - -931
     - 10, ``mbist_en`` and ``scan_en`` into the slices
   * - 3 (working tree of 07:40)
     - control pins centred between the halves of each bus
     - -67.0
     - -240
     - 5, ``mbist_en`` to each slice's ``bist_mode``
   * - commit b6e4a62
     - ``mbist_en`` released in the flow SDC
     - -208.6
     - -651,924
     - ``scan_en`` to every scan flip-flop
   * - commit 85924df
     - ``scan_en`` released in the flow SDC
     - -23.5
     - -33.5
     - 2, ``s_axis_tready``

``mbist_en`` is a strap and ``scan_en`` is timed by sign-off only in shift, at
10 ns; both are held by case analysis in the other modes, so the flow no longer
times them at the core clock (``constraints/gse/flow.sdc`` gives the reasons).
The run on commit b6e4a62 showed what timing ``scan_en`` at 888.9 ps costs::

    scan_en (in) ... place15406/Y (BUFx3_ASAP7_75t_L)  fanout 36
    g_row[0].u_normalizer...check_digits_s5 ...      -208.59   slack (VIOLATED)

The last run meets the specification's -44 ps bound. Its worst path runs from
``s_axis_tvalid`` through the skid's ready logic into the ``s_axis_tready``
register::

    s_axis_tvalid (in) input566 place15506 place15505 _75400_ _75440_ _75442_
    u_ingress.s_axis_tready$_SDFF_PN0_/D                 -23.46   slack (VIOLATED)

With a two-entry skid the next ready depends on whether a beat is taken in
this cycle, so ``s_axis_tvalid`` passes logic within the 309 ps that its
budget leaves. Ready computed from registered occupancy alone (a third entry)
would remove that logic; it is listed as open, with the clock-latency part of
the same budget (second review, S3).

Eleven output buffers (``output847`` to ``output863``, the memory test and
scan outputs that cross the lower row on M7) exceed the slew limit by up to
25 ps after placement. The floorplan rules pass (``top-place-rules.txt``).
Pictures: ``gse_floorplan.png`` (grid) and ``gse_place.png``; the latter was
since replaced by the placement of the build of 05b53a4 (runs/release.rst).

Not run: clock tree, routing, hold, IR drop, SLVT share.
