Integration
===========

The grid-sample engine ``gse`` is delivered as one hardened block, a
560.736 x 319.680 um rectangle built in ASAP7 for a 1.125 GHz core clock. It
holds six instances of the slice partition ``gse_slice`` in two rows of three
about a horizontal spine, which carries the top's own logic. The ports and
their behaviour are given in the interface document and the constraints in the
timing constraints document.

A later clean build, of 05b53a4, is recorded in the release notes ("Build
of 05b53a4") and in runs/release.rst: its top's sign-off reads SIGNOFF OPEN
on the mutants row alone (no pin over the slew limit, worst 0.296 ns; setup
+0.9 ps; hold +2.2 ps), and flat timing passes in every mode and corner. The
interface, views and procedures below are the same in that build; the
figures below are those of release 1.0. The early Liberty views (Hand-off
views) and the top's clock trunk came after both builds and are in no
delivered build yet.

These notes describe the release build of f624828: one ``make signoff`` from a
clean clone of commit f624828 with an empty build folder and an empty HOME, at
12 threads (runs/release.rst). It built the slice and made its timing ECO (4
cells swapped within their footprints), signed the slice off, wrote the
slice's views and built the top on them. It then made one round of the top's
hold and slew ECO from a timing-only sign-off run, signed the top off, wrote
the hand-off views and ran the project's own checks on the final layouts and
netlists.

The figures come from these parts of that build, named with each figure:

- the slice sign-off (``signoff run --record``), which ended with
  SIGNOFF PASS,
- the slice's views (``build/views/gse_slice``), with which the top was
  built and signed off, and which the hand-off copies unchanged,
- the top sign-off (``signoff run --record``) after the last ECO round,
  which ended with SIGNOFF FAIL, on one pin over the slew limit, with the
  mutants open (Known limits),
- the final layout of the top, for the pins, the placements and the bumps,
- the hand-off views of both levels (``build/handoff``),
- the project's own checks on the final layouts and netlists (``make
  check-handoff``, ``make check-sims``, ``make check-ir-levels``, ``make
  check-outline``, ``make check-slvt`` and ``make check-flat-timing``), and
- readings of the final layouts, netlists and views of the build made for
  these notes, each described where it is used.

The slice is signed off. The top is not, so the design is not signed off.

Hand-off views
--------------

``make handoff`` (flow/top.mk) writes the views of both levels into
``build/handoff/gse_slice`` and ``build/handoff/gse`` (``HANDOFF_DIR`` names
another folder). It runs no flow step. The final databases must exist, in
``build/flow`` for the slice and ``build/topflow`` for the top, and sign-off of
each level must have extracted its parasitics from that database into
``build/signoff/LEVEL`` (``HANDOFF_SIGNOFF`` names another folder). The target
stops with a message when an extraction is missing or older than the database.
``make signoff`` runs ``make handoff`` after the top's sign-off, so the
delivered top is the one after its last hold ECO round.

.. list-table::
   :header-rows: 1

   * - File (each level)
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Final layout. The top's GDS holds the slice's layout, merged by the
       flow
     - The flow's ``6_final.gds``, copied
   * - ``LEVEL.lef``
     - Abstract, class BLOCK, with signal pins, supply pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
       (flow/scripts/views.tcl)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Late timing models, for setup, at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), libraries named ``LEVEL_CORNER``
     - ``write_timing_model`` on the final database with the flow's SPEF,
       propagated clocks and the level's ``flow.sdc``, one OpenROAD session
       for each corner (flow/scripts/views.tcl)
   * - ``LEVEL_slow_early.lib``, ``LEVEL_typical_early.lib``,
       ``LEVEL_fast_early.lib``
     - Early timing models, for hold, at the same corners, libraries named
       ``LEVEL_CORNER_early``
     - The late view of the same session, with its clock-to-output tables
       taken from the early arrivals (flow/scripts/views.tcl)
   * - ``LEVEL.v``
     - Final netlist, with the stitched scan chains and the clock tree
     - The flow's ``6_final.v``, copied
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of the final layout for each extraction corner
     - Sign-off's extraction, copied
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - Constraints of each mode, self-contained
     - ``write_sdc`` after the mode's constraints are read on the final
       database with the slow SPEF and the tree built, one OpenROAD session
       for each mode (flow/scripts/handoff_sdc.tcl)

The slice's abstract and Liberty views are the ones the top was built and
signed off with. ``make slice-views`` writes them into
``build/views/gse_slice`` when they are older than the slice's final database
or than the script and constraints that write them, and ``make handoff``
copies them. The slice's views are not written if a signal pin lies off M5 on
the south edge or a supply pin off M6. The top's views are written by ``make
handoff`` itself.

A timing view is written in a session of its own for each corner, because
with several corners loaded ``write_timing_model`` gives every view the slow
corner's clock-to-output. The ports' driving cell and the outputs' load of
the SDC are left out while the views are written, since
``write_timing_model`` would count them into every arc, on top of the table's
own index (the load, 30 fF, made the slice's clock-to-output arcs 60 to 80
ps late at SS before 065604c; runs/release.rst). The script also
(runs/slice-views.rst):

- adds to each input's setup and hold constraints the difference that the
  SDC's derates make to its worst slack, since ``write_timing_model`` leaves
  the derates out and a top derates only the view's delay arcs;
- writes the model after a timing update, since a model written first in a
  session took its clock-to-output arcs from stale slews (16 to 39 ps low);
- takes the views at a 30 ps edge on each clock port and gives each clock pin
  a ``max_transition`` of 60 ps, the specification's clock-pin slew, so that a
  top that gives the pin a slower edge fails sign-off's slew check;
- sets each clock port's ``min_clock_tree_path`` and ``max_clock_tree_path``
  to the earliest and latest arrival over every register that the clock
  reaches, the hardened blocks' registers counted only through their own views
  (not at their clock pins), in a session without derates. The script tells a
  block by its LEF class, which the memory macros share, so their clock pins
  are not counted either (Known limits). Views written before the clock tree
  is built keep the tool's own arcs, because with ideal clocks the register
  arrivals do not describe a tree.

The views of both levels in the release build of f624828 were written with
all of these.

Each corner has a late and an early view of the same cell. The late view is
the one described above and serves setup. The early view serves hold. Its
library has a name of its own and its cell ``LEVEL`` has the late view's
pins, so that a tool can read the two as the maximum and minimum library of
one corner (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``
before the netlist is linked). The early view is the late view with the delay
and transition tables of every clock-to-output arc written again. Its setup
and hold constraints and its clock-tree paths are the late view's, since the
hold constraints already give each input's worst hold requirement with the
derate correction above. The early view needs no derate of its own, and a
tool's global early derate on it only adds margin.

Both views of a corner come from the same session, in which the top reads
the slice's view of that corner. Once the late view is
written, the SDC's derates are set again (0.95 early, 0.90 on the memory
macros and, at the top, 0.88 on the slice views) and the input delays are
removed, as ``write_timing_model`` removes them. For each output the script
then sets a load on the port at zero, at each index point of the late table
and halfway between the points, and reads the earliest arrival after the
clock edge and the smallest transition at the port. This is done with an
edge of 8, 30 and 60 ps on each clock port (``VIEW_CLOCK_MIN_SLEW``,
``VIEW_CLOCK_SLEW``, ``VIEW_CLOCK_MAX_SLEW``), and each table value is the
lowest of the three, because the table has no index for that edge. A tool
reads the table linearly between its points. Where the chord of two points
lies above the value measured halfway, both points are lowered by twice the
difference, which covers a curve that is convex between them, and an
extrapolation to zero load above the value there lowers the first two
points. Every early delay is then taken 1 ps lower, because the early
arrival can step down by a fraction of a ps between two measured loads,
where the delay calculation of the net changes course. An early delay above
the late view's at the same load would be held at the late one. The session
reports the lowering and the smallest ratio of early to late delay
(FLW-949).

The early views came after release 1.0 and have been written for the slice
only, in a ``make handoff`` into a scratch folder on the routed slice of the
build of 16214de before its timing ECO, with the flow's own SPEF in place of
sign-off's extraction. That run stopped at the top, which was not built. The
chords were lowered by at most 2.47 ps in the delays and 3.10 ps in the
transitions, no delay was held at the late one, and the smallest ratio of
early to late delay was 0.873 to 0.875 over the three corners (``dr_valid``
at 5.76 fF). A separate OpenSTA session on that database then set 54 other
loads on every output, from zero to the last index point, with edges of 8,
15, 30, 45 and 60 ps on ``clk``, and read the early arrival at each output.
A first run of it, before the 1 ps was taken off, found the table up to 0.33
ps above the arrival (``dr_data[4]`` at 2.7 fF, SS). With it, in 107,460
comparisons at each corner, no early delay of the views came within 0.74 ps
of the arrival at SS, 0.94 ps at TT and 0.99 ps at FF. The top's early views
are written by the same code, but no top has yet been built with it.

The project's own SDC files are not delivered, because they compute the port
delays with ``at_mean_arrival`` from a file of the sign-off machine. The
written SDC holds the result: every port delay names as its
``-reference_pin`` the register clock pin nearest the mean arrival of its
clock at the slow corner, and the session stops (FLW-966) if no port delay has
one. The written SDCs therefore hold only for the delivered netlist with its
routed clock tree. The three SPEF files of a level are the same extraction,
because the kit has one set of extraction rules.

``make check-handoff`` (checks/handoff.mk, checks/handoff_views.tcl) reads
every view back, in one OpenROAD session for the views of a level, one for
each corner's SPEF and one for each mode's SDC. A view fails on any warning or
error that the tools print while it is read, as well as on the checks below.
The verdict is ``HANDOFF PASS all views`` only when each of the 30 views
(fifteen at each level) has printed its own PASS line. ``HANDOFF_CHECK_DIR``
names another folder to check, and ``make check-handoff-faults`` runs the same
reads on a damaged copy of the slice's views, which must fail. One of its
faults is a clock-to-output delay of the typical early view raised above the
late view's.

.. list-table::
   :header-rows: 1

   * - View
     - Passes when
   * - netlist
     - It links, and every cell that it instantiates has a Liberty cell in
       the kit or the slice views
   * - lef
     - The abstract is a BLOCK macro of the level's name, every netlist port
       has a pin with a shape and the same direction, and no other signal pin
       exists
   * - gds
     - The layout has exactly one top cell, of the level's name, its outline
       is the abstract's, and no cell is empty other than the kit's empty
       macro cells
   * - liberty_slow, liberty_typical, liberty_fast
     - The library and its cell read, and the cell's pins match the netlist's
       ports
   * - liberty_slow_early, liberty_typical_early, liberty_fast_early
     - The library and its cell read, the cell's pins match the netlist's
       ports and the late view's pins, every table of the late view is there
       on the same index, no clock-to-output delay is above the late view's,
       and every other table, the hold constraints among them, equals the
       late view's
   * - spef_SS, spef_TT, spef_FF
     - The header names the level, no driver is partly annotated, and every
       driver without parasitics has no load
   * - sdc_func, sdc_shift, sdc_mbist
     - The file sources no other file, reads against the linked netlist
       without a warning and defines at least one clock

In the release build of f624828, ``make handoff`` wrote the views of both
levels and ``make check-handoff`` printed ``HANDOFF
PASS all views``. ``make
check-handoff-faults`` was not run in that build; it runs on the slice's
views of a build folder on demand. On the scratch hand-off of the 16214de
slice above, ``make check-handoff`` printed a PASS line for each of the
slice's fifteen views and a FAIL line for each view of the missing top, and
``make check-handoff-faults`` passed, the typical early view failing on its
raised delay.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (x0 y0 x1 y1, um)
     - Signal layers
     - Supply pins
   * - ``gse``
     - 560.736 x 319.680
     - 5.400 5.400 555.336 314.280
     - M2 to M7
     - M9 straps
   * - ``gse_slice``
     - 176.219 x 118.977
     - 2.160 2.160 174.042 116.640
     - M2 to M6
     - M6 straps

Both outlines are frozen (specification, Outline and RTL freeze) and pass
``make check-outline`` in the release build of f624828. The top uses every
layer from M1 to M9 over its core, with signals up to M7 and only VDD and VSS
on M8 and M9, so no chip-level wire can cross the block. The top's abstract in
``build/handoff/gse`` of the release build of f624828 obstructs M1 to M9
and the threshold-voltage layers over the full width of the die, from y = 0
to 314.303 um. The strip along the north edge, outside the core, is not
obstructed, and the final DEF of the top of that build has no wire in it.

Top pins
~~~~~~~~

Pins are 0.4 um deep from the die edge, as wide as their layer's minimum
width, and snapped to their layer's tracks. The west and east pins are
centred on the spine (y = 159.84 um). Within each of these buses the data
bits run in index order, with the handshake and sideband pins (``tvalid``,
``tready``, ``tlast``, ``tdest``, ``tuser``) between the two halves of
``tdata``. The figures are read from the final DEF of the top of the release
build of f624828 and give the extent of the pin shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Step
     - Extent (um)
   * - West
     - ``s_axis_*``
     - 526
     - M4 and M6 alternating
     - 0.096 um (0.192 um on each layer)
     - y = 134.640 to 185.056
   * - East
     - ``m_axis_*``
     - 270
     - M4 and M6 alternating
     - 0.096 um (0.192 um on each layer)
     - y = 146.928 to 172.768
   * - South, centre
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``,
       ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_in[12:13]``,
       ``scan_out[12:13]``
     - 31
     - M7
     - 0.256 um
     - x = 276.544 to 284.192
   * - South, below the west slice column
     - ``scan_in`` and ``scan_out`` of chains 0, 1, 6 and 7
     - 8
     - M7
     - 0.256 um
     - x = 52.480 to 54.304
   * - South, below the middle slice column
     - ``scan_in`` and ``scan_out`` of chains 2, 3, 8 and 9
     - 8
     - M7
     - 0.256 um
     - x = 239.104 to 240.928
   * - South, below the east slice column
     - ``scan_in`` and ``scan_out`` of chains 4, 5, 10 and 11
     - 8
     - M7
     - 0.256 um
     - x = 425.728 to 427.552

The south pins of each group stand in name order. The centre group is
centred on the core, and each column group under the scan pins of its two
slices, so that a chain crosses the lower row once on M7.

VDD and VSS pins are the M9 straps of the grid, 2 um wide and 308.898 um long
(y = 5.391 to 314.289 um): 92 VDD straps from x = 5.4 um and 91 VSS straps
from x = 8.4 um, each net at a pitch of 6 um.

Slice pins and placement
~~~~~~~~~~~~~~~~~~~~~~~~

Every slice pin is on the south edge, on M5, 0.024 x 0.240 um, one pin every
three M5 tracks (0.144 um), in three groups 2 um apart. The abstract in
``build/views/gse_slice`` gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Extent (um)
   * - West
     - ``bist_*``, ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - 51
     - x = 40.944 to 48.168
   * - Middle
     - ``in_*``, with ``clk`` (x = 87.900) and ``rst_n`` (x = 88.044) at the
       centre
     - 525
     - x = 50.304 to 125.784
   * - East
     - ``dr_*``, ``stat_bad``
     - 186
     - x = 127.920 to 154.584

VDD and VSS pins are the slice's M6 straps, 0.416 um wide, running east to
west across the core (x = 2.160 to 174.042 um), 84 for VDD and 85 for VSS,
each net at a pitch of 1.35 um. The abstract obstructs M1 to M6 and the
threshold-voltage layers over x = 2.160 to 174.042 um, y = 0 to 118.157 um.
M7 and above are free over the slice for the top, whose M7 straps land on the
slice's M6 pins.

The top places its slices on a 0.432 x 0.54 um grid, so that the slices' M5
pins stand on the top's tracks. The upper row keeps R0, with its pins facing
south onto the spine. The lower row is mirrored (MX), with its pins facing
north. The spine is 70.563 um high (y = 124.377 to 194.940 um) and the
channels between slices are 10.405 um wide. Placements from the final DEF of
the top of the release build of f624828:

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``g_slice[0].u_slice``, ``g_slice[1].u_slice``, ``g_slice[2].u_slice``
     - (5.616, 194.940), (192.240, 194.940), (378.864, 194.940)
     - R0
   * - ``g_slice[3].u_slice``, ``g_slice[4].u_slice``, ``g_slice[5].u_slice``
     - (5.616, 5.400), (192.240, 5.400), (378.864, 5.400)
     - MX

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func and mbist
     - Period in shift
   * - ``clk``
     - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. They may have any phase, and each may run
at its rated frequency or down to half of it. Either clock may stop outside
its reset; transfers between the domains wait until it runs again. The only
paths between them are the reset synchronisers and the two four-phase
handshakes of the register ring, each
bounded by a maximum delay of 888.9 ps (timing constraints document,
Exceptions). Uncertainty is 27 ps for setup and 8 ps for hold. Both clock
ports are driven by ``BUFx4_ASAP7_75t_R`` in the constraints.

Insertion delay
~~~~~~~~~~~~~~~

The top's insertion delay is the clock arrival at its own registers, from the
clock port, as the top sign-off of the release build of f624828 lists it for
each register clock pin (9,234 ``clk`` and 194 ``ring_clk`` registers, func
mode). The mean is the arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean
     - ``clk``, range
     - ``ring_clk``, mean
     - ``ring_clk``, range
   * - SS
     - 694.7 ps
     - 645.9 to 750.6 ps
     - 185.9 ps
     - 180.2 to 192.3 ps
   * - TT
     - 520.7 ps
     - 479.2 to 573.3 ps
     - 137.5 ps
     - 132.4 to 143.2 ps
   * - FF
     - 424.1 ps
     - 386.7 to 474.6 ps
     - 111.2 ps
     - 106.5 to 116.6 ps

The top's Liberty views in ``build/handoff/gse`` of that build give the clock
tree path arcs below (rising edge). The ``clk`` pin capacitance is 22.02 fF
(slow), 22.22 fF (typical) and 22.52 fF (fast), and the ``ring_clk`` pin
capacitance 20.41 fF, 20.50 fF and 20.65 fF. Each clock pin carries a
``max_transition`` of 60 ps. The ``clk`` arcs count the slices' registers
through the slices' own views, so the minimum is the earliest register of the
top or of a slice.

.. list-table::
   :header-rows: 1

   * - View
     - ``clk``, ``min_clock_tree_path``
     - ``clk``, ``max_clock_tree_path``
     - ``ring_clk``, ``min_clock_tree_path``
     - ``ring_clk``, ``max_clock_tree_path``
   * - ``gse_slow``
     - 537.4 ps
     - 725.4 ps
     - 142.0 ps
     - 159.4 ps
   * - ``gse_typical``
     - 413.0 ps
     - 562.2 ps
     - 110.7 ps
     - 125.3 ps
   * - ``gse_fast``
     - 340.3 ps
     - 477.0 ps
     - 92.8 ps
     - 105.8 ps

The slices' clock pins sit on the top's tree at the arrivals below, from an
OpenSTA session on the final netlist of the top sign-off of the release build
of f624828, with that run's SS, TT and FF parasitics, the slice's views,
propagated clocks, the BUFx4 driver on the clock ports and no derate (latest
rising arrival). The session is not sign-off, and its arrivals can differ from
sign-off's by a few picoseconds (712.4 ps against sign-off's 704.8 ps at the
top register ``bad_tiles[0]`` at SS). Sign-off reads 14.7 to 27.8 ps of slew
at the slices' clock pins at SS, under the 30 ps edge at which the slice's
views are taken.

.. list-table::
   :header-rows: 1

   * - Instance
     - SS
     - TT
     - FF
   * - ``g_slice[0].u_slice``
     - 444.5 ps
     - 334.6 ps
     - 274.4 ps
   * - ``g_slice[1].u_slice``
     - 356.3 ps
     - 278.9 ps
     - 237.0 ps
   * - ``g_slice[2].u_slice``
     - 357.1 ps
     - 270.9 ps
     - 223.5 ps
   * - ``g_slice[3].u_slice``
     - 450.5 ps
     - 342.8 ps
     - 284.4 ps
   * - ``g_slice[4].u_slice``
     - 461.7 ps
     - 344.1 ps
     - 279.4 ps
   * - ``g_slice[5].u_slice``
     - 450.6 ps
     - 346.8 ps
     - 290.8 ps

Each slice adds its own insertion delay from its ``clk`` pin to its 7,292
registers. The mean and range are from the slice sign-off of the release
build of f624828, and the clock tree path arcs (rising edge) and pin
capacitance from the slice's Liberty views of that build in
``build/views/gse_slice``. The arcs leave out the memory macros' clock pins
(Known limits); the slice's views written before f624828 counted them, and
gave 319.1, 250.7 and 211.4 ps as the maximum.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Register range
     - Liberty ``min_clock_tree_path``
     - Liberty ``max_clock_tree_path``
     - ``clk`` pin capacitance
   * - SS
     - 266.8 ps
     - 250.5 to 313.9 ps
     - 225.8 ps
     - 301.5 ps
     - 8.99 fF
   * - TT
     - 195.2 ps
     - 181.1 to 240.4 ps
     - 168.2 ps
     - 236.6 ps
     - 9.18 fF
   * - FF
     - 155.3 ps
     - 141.9 to 200.2 ps
     - 134.2 ps
     - 199.6 ps
     - 9.45 fF

A slice's registers are therefore clocked at the arrival at its pin plus the
slice's own delay. For the mean register at SS this is 356.3 + 266.8 =
623.1 ps in ``g_slice[1].u_slice`` and 461.7 + 266.8 = 728.5 ps in
``g_slice[4].u_slice``, against 694.7 ps for the top's registers.

The port registers of each level lie close to their own mean arrival. The
sign-off runs give the largest distance (port skew) against sign-off's limit
of 5% of the period (44.4 ps for ``clk``, 500 ps for ``ring_clk``):

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Port registers
     - SS
     - TT
     - FF
     - Run
   * - ``gse``, ``clk``
     - 1,053
     - 41.9 ps
     - 38.9 ps
     - 37.1 ps
     - Top sign-off of the release build of f624828
   * - ``gse``, ``ring_clk``
     - 73
     - 6.3 ps
     - 5.7 ps
     - 5.3 ps
     - Same
   * - ``gse_slice``, ``clk``
     - 764
     - 19.8 ps
     - 19.3 ps
     - 19.3 ps
     - Slice sign-off of the same build

The top sign-off of the release build of f624828 reads at most 45.7 ps (TT) of
slew at the top's register clock pins, and the slice sign-off of that build
30.7 ps at the slice's, against sign-off's limit of 60 ps.

Port budgets
~~~~~~~~~~~~

A budget is the part of the cycle that lies outside the block, counted from
the mean clock arrival at the top's registers (the first table above). The
minimum outside delay of every port is 0, so the block meets hold at its ports
on its own. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 30 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Modes
   * - ``s_axis_*``
     - ``clk``
     - 580 ps
     - all
   * - ``m_axis_*``
     - ``clk``
     - 400 ps
     - all
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 400 ps
     - all
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4.5 ns
     - all
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 13 on ``ring_clk``
     - 4.5 ns in shift, 250 ps in func and mbist
     - all
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 888.9 ps to the first synchroniser stage, no hold check
     - all
   * - ``scan_en``
     - ``clk`` and ``ring_clk``, each for its own flip-flops
     - 4.5 ns in shift; held at 0 by case analysis in func and mbist
     - all
   * - ``test_mode``, ``mbist_en``
     - none
     - static, held by case analysis in each mode
     - all

The slices' own budgets (550 ps, and 5.0 ns for scan in shift) lie inside the
block and are given in the timing constraints document (Port budgets).

Resets
------

Both resets are asynchronous inputs, active low, each taken through a
two-stage synchroniser into its own clock, after which they act
synchronously. Their clocks must run while they are asserted. The order of
the two resets is free.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Entry
     - Release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``s_axis_tready`` falls at the first ``clk`` edge after the
       synchroniser's second stage samples ``rst_n`` low, and the core logic
       enters reset one edge later. The core reset reaches slices 0, 1, 3
       and 4 through one spine register stage and slices 2 and 5 through
       two, and each slice registers it once more, so the slices enter reset
       two or three cycles after the core logic. Tiles in flight are lost
     - The slices leave reset two or three cycles after the core logic. Each
       slice returns its four credits and writes zeros to its accumulation
       and normalization banks (64 cycles). ``s_axis_tready`` rises once
       every credit counter holds four credits and a configuration has
       arrived from the ring after the core reset ended
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring node, its staged and committed configurations and its status
       copies return to their reset values. ``ring_out_valid`` is low. A
       frame cut by the reset passes on with its remaining bytes unchanged
     - The ring node sends the default configuration to the core. Traffic
       continues; which tiles take the defaults is given in the interface
       document (Configuration)

The minimum lengths are the specification's. After both resets the ingress
opens only once the ring node has left reset and sent its defaults, whichever
reset ends first. The memory test outputs are low in reset. The interface
document (Resets) gives the full effect of each reset.

Register ring
-------------

The register ring node ``gse_ring_node`` stands in the spine and runs on
``ring_clk`` (100 MHz). It is one node of the accelerator's 8-bit
daisy-chained ring: ``ring_in`` and ``ring_in_valid`` pass to ``ring_out``
and ``ring_out_valid`` through one register stage, and the node answers to
address 0x20. A frame is four bytes on consecutive cycles. The frame format
and the registers are given in the interface document (Register ring). The
ring pins stand in the south centre group, with 4.5 ns of the 10 ns cycle
outside.

Configuration and status cross between ``ring_clk`` and ``clk`` by four-phase
handshakes. A write to CONFIG_COMMIT (0x07) sends the staged configuration to
the core; when a tile takes it, and how far the status registers (BAD_TILES,
DROPPED_BEATS, MBIST_STATUS and the fail map) follow the core, is given in the
interface document (Configuration, Register ring). Scan chain 13 holds the
top's 194 ``ring_clk`` registers.

Test
----

Scan
~~~~

Every register is a scan flip-flop (SDFHx1), which has only a QN output, so
each stage inverts. The chains were stitched after global placement, and no
chain changes clock, so none has a lockup latch. The lengths below were traced
by ``make check-sims`` (checks/scan_chains.py) through the final netlists of
the release build of f624828. In every chain the number of inversions is even,
so a bit leaves the chain as it entered.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Registers
   * - 0 to 11
     - ``clk``
     - 3,646
     - Chains 2i and 2i + 1 are chains 0 and 1 of slice
       ``g_slice[i].u_slice``, with no register of the top
   * - 12
     - ``clk``
     - 9,234
     - The top's ``clk`` registers
   * - 13
     - ``ring_clk``
     - 194
     - The top's ``ring_clk`` registers

Chains shift at 100 MHz (10 ns on both clocks) with ``scan_en`` and
``test_mode`` high and ``mbist_en`` low. ``scan_en`` opens every clock gate.
``test_mode`` must stay high through shift and capture: it holds every memory
macro of every slice disabled, so that scan neither writes nor reads them.
The shift mode leaves ``scan_en`` free with a budget of 4.5 ns on either
clock: the tester changes it within 4.5 ns after a shift clock edge, and the
mode times its paths from the port to every flip-flop's scan enable and every
clock gate's test enable at 10 ns, at both levels, together with the chains
and the capture paths. Capture at the core clock is timed by the func mode,
with ``scan_en`` held low. ``test_mode`` is held by case analysis in every
mode and has no port budget, so its delay to the clock gates and macros is
not timed.

``make check-sims`` on the final netlists of the release build of f624828
shifted every chain of both levels at 10 ns (7,356
cycles for the slice, 18,532 for the top) and found no wrong bit, and its
four-state simulation found no control output unknown in the 1,500 ``clk``
cycles after reset at either level. The same target failed on its damaged
netlists, as it must.

Memory test
~~~~~~~~~~~

``mbist_en`` is a static strap. It is set with the engine idle and before
``rst_n`` is released, and the test starts when the core reset ends. After 16
settling cycles the core runs March C- over all 72 macros in parallel, and
``mbist_done`` rises within the specification's 3,000 cycles and stays high.
``mbist_fail`` is valid with ``mbist_done`` and is the OR of the fail map.
While ``mbist_en`` is high, ``s_axis_tready`` stays low and the memories'
contents are overwritten, so a core reset with ``mbist_en`` low must follow
before traffic. The status and the map of failing macros can also be read
over the ring (MBIST_STATUS at 0x0A, MBIST_MAP0 to 11 at 0x10 to 0x1B).

The testbench's memory test run on the RTL took 2,560 cycles to ``mbist_done``
in the top sign-off of the release build of f624828. That sign-off's
gate-level check passed the memory test run and the run with planted macro
faults on the top's synthesised and final netlists, with the slices as their
RTL. In the memory test of ``make check-sims`` on the final netlists of both
levels of that build, ``mbist_done`` rose after 2,526 cycles over the 72
macros with ``mbist_fail`` low, and with planted macro faults ``mbist_fail``
was high.

Supply
------

VDD and VSS bumps alternate on a 50 um checkerboard centred on the die, with
16 um pads, every pad inside the die and a VDD bump at the south-west corner
(flow/scripts/bumps.tcl). On the die of 560.736 x 319.680 um this gives 11
columns and 7 rows, 39 VDD and 38 VSS bumps, at x = 30.368 + 50i um
(i = 0 to 10) and y = 9.840 + 50j um (j = 0 to 6). The bumps are the only
feed points.

The bumps are not drawn in the layout. They enter sign-off's drop analysis as
feed points (``power.sources``), which flow/gse/sources.tcl writes in the
top's floorplan: on each M9 strap of the bump's own net that passes under its
pad, four points along the strap, spread over the pad's height. ``make
top-sources`` copies them into signoff/gse.sources.toml, and ``make signoff``
does so on every run. In the release build of f624828 each pad covers two or
three M9 straps of its net, which gives 424 VDD and 400 VSS feed points.

Grid
~~~~

Widths and pitches are in um, and the pitch runs from one strap of a net to
the next strap of the same net (flow/gse/pdn.tcl, flow/gse_slice/pdn.tcl).

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
     - Use
   * - ``gse``
     - M9, M8
     - 2.0 wide, 1.0 apart, pitch 6.0, VDD and VSS alternating
     - The block's supply pins (M9) and the spread across the die. Each net
       covers a third of each layer
   * - ``gse``
     - M7
     - 0.544 wide, pitch 2.7
     - Across the whole die, landing on the slices' M6 pin straps
   * - ``gse``
     - M6, M5
     - 0.288 at pitch 5.4, 0.12 at pitch 5.4
     - Spine and channels
   * - ``gse``
     - M1, M2
     - 0.018 rails at 0.54
     - Standard-cell rows of the spine and channels
   * - ``gse_slice``
     - M6
     - 0.416 wide, pitch 1.35
     - The slice's supply pins
   * - ``gse_slice``
     - M5
     - 0.12 at pitch 2.7, and 0.12 at pitch 1.35 over the memories
     - Standard cells, and the memories' M4 supply bars
   * - ``gse_slice``
     - M1, M2
     - 0.018 rails at 0.54
     - Standard-cell rows

Power and drop
~~~~~~~~~~~~~~

The peak workload is the testbench's sustained splat run with all slices
working and the ingress at full rate. Its power is taken at TT, with 2.5 mW
added for each 256x64, 1.5 mW for each 64x64 and 1.0 mW for each 32x46 macro
as the memory model at full rate (the slice's sign-off configuration). Every
drop figure rests on that model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block power, sustained run, TT
     - 641.4 mW, of which 602.2 mW in the six slices (each counted at its
       own run's power), or about 0.92 A at 0.7 V
     - Top sign-off of the release build of f624828
   * - Slice power, sustained splat run, TT
     - 100.4 mW, of which 82.3 mW in the memory macros with their model
     - Slice sign-off of the same build
   * - SLVT share of cells, against the specification's 25%
     - 11.21% in the slice, 9.49% in the top
     - ``make check-slvt`` on the same build

The drops of the two levels add, so the specification's limit of 3% at 1.25
times the workload (21 mV of 0.7 V) is shared between them at the workload's
own power: 1.8% for the top and 0.6% for the slice (specification, Power
grid). The top is fed at the bump points and each slice over its M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``gse``, fed at the bumps
     - 1.8%
     - 1.520% (10.6 mV, at ``g_slice[3].u_slice``)
     - 1.446% (10.1 mV, at ``g_slice[2].u_slice``)
     - Top sign-off of the release build of f624828
   * - ``gse_slice``
     - 0.6%
     - 0.511% (3.58 mV, at ``u_nb1.u_macro``)
     - 0.445% (3.12 mV, at ``u_nb1.u_macro``)
     - Slice sign-off of the same build
   * - Sum of both at 1.25 times the workload
     - 3.0%
     - 2.539%
     - 2.364%
     - ``make check-ir-levels`` on the two runs above (IR LEVELS PASS)

The sum before scaling is 2.031% for VDD and 1.891% for VSS. ``make
check-ir-levels`` also draws a map of each rail of each level at 1.25 times
the workload, from the power per instance of the two sign-off runs above,
into ``build/checks/ir_maps``. The maps in runs/ir are those of the release
build of f624828; runs/ir-levels.rst gives each map's worst drop and its
place. Every
map rests on the memory power model and is an estimate.

Known limits
------------

In the build of 05b53a4 the ``gse:electrical`` and ``flat-timing`` rows
below are closed (no pin over the slew limit; FLAT TIMING PASS in all six
sessions), and only ``gse:mutants`` stands in signoff/pending. The rows are
kept here as they stood for release 1.0.

The design is not signed off. The slice of the release build of f624828 is
signed off. The top sign-off of that build fails its electrical check on one
pin over the slew limit and has its mutants open; every other check passes,
slack in every mode and corner among them. ``make check-flat-timing`` on that
build misses hold at FF in func and mbist by 3.1 ps on three endpoints
(below). The open items stand in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Row
     - Open item
   * - ``gse:electrical``
     - ``place13948/A`` reads 0.354 ns of slew at SS (0.341 ns at TT, 0.336
       ns at FF) against 0.32 ns. It hangs on ``net13949``, about 267 um of
       wire that carries ``in_data[482]`` to slices 0 and 3 and that the
       flow keeps from repair because it crosses the hardened blocks.
       Sign-off's extraction gave the net 35.3 fF before the top's ECO and
       40.7 fF after, on the same route, from the wires that the ECO laid
       beside it. A second ECO round (62f6712) cleared it in a scratch round
       on a copy of that top, and 05b53a4 took the row out
   * - ``gse:mutants``
     - 23 of 30 mutants of the top caught (76.7%) against 85%. Of the seven
       survivors, three are proved equivalent at the normalizer, two are
       equivalent at the ports, and two breach the clock-gate and
       bundled-data rules without changing a port. The tool's proof on the
       full top does not finish within its 20 s CPU limit, which patience
       does not raise, so it keeps them; since bd1eefd the row is a
       ``tool:`` row
   * - ``flat-timing``
     - Flat timing misses hold at FF in func and mbist on three paths from
       slice 2 into the upper row's drain spine, by up to 3.1 ps, which the
       top's sign-off reads as met through the slice's fast view (+7.2 ps)


``make check-flat-timing`` times the top's final netlist with six copies of
the slice's own netlist, each with its own parasitics, with the derates, in
each mode at SS and FF. On the release build of f624828:

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0018      0    0.0018    0.0029    0.0112      0    0.0112    0.0298       0
   func   FF        0.1228      0    0.1228    0.1632   -0.0031      3    0.0006    0.0088       0
   shift  SS        4.8970      0    0.4760    4.7183    0.0160      0    0.0112    0.0298       0
   shift  FF        5.1102      0    0.6359    4.8246    0.0052      0    0.0006    0.0088       0
   mbist  SS        0.0018      0    0.0018    0.0056    0.0112      0    0.0112    0.0298       0
   mbist  FF        0.1228      0    0.1228    0.1632   -0.0031      3    0.0006    0.0088       0
   FLAT TIMING FAIL: 2 of 6 sessions, slack in ns

Against the top of the
ec78e7f build after its second round (func and mbist hold -40.8 ps at SS on
142 endpoints and -28.9 ps at FF on 165), the slice outputs into the spine
now pass at SS, and at FF three remain, all from slice 2 into the upper
row's drain spine:

.. list-table::
   :header-rows: 1

   * - Endpoint (``g_row[0].u_drain_spine``)
     - From
     - Hold at FF, flat
     - Hold at FF, the top's sign-off through the slice's view
   * - ``merged[0][276]``
     - ``g_slice[2].u_slice/dr_data[95]``
     - -3.1 ps
     - +7.2 ps
   * - ``merged[0][290]``
     - ``g_slice[2].u_slice/dr_data[109]``
     - -1.3 ps
     - +8.9 ps
   * - ``merged[0][311]``
     - ``g_slice[2].u_slice/dr_data[130]``
     - -0.7 ps
     - +9.9 ps

Flat timing reads these paths about 10 ps worse than the top's sign-off
does through the slice's fast view, and the top's ECO, which works from the
top's own sign-off, left them. The cause, read after the release
(runs/flat-timing.rst): ``write_timing_model`` writes each clock-to-output
arc from the late path only, and a top uses that table for hold as well. On
slice 2's ``dr_data[95]`` at FF the early path without derates takes 211.0
ps against the arc's 218.8 ps, since the early analysis takes the low end of
each pin's capacitance range. Since bd1eefd the top's constraints give the
slice views an early cell-delay derate of their own, 0.88 in place of 0.95,
and each slice view session stops when that is over 0.95 times the smallest
early-to-late ratio at its outputs (0.9313 at SS on the f624828 slice). No
build has yet been made with it.

The following limits hold for the delivered views and figures:

- The memory macros (``fakeram_256x64``, ``fakeregfile_64x64``,
  ``fakeregfile_32x46``) have a timing view at the typical corner only. Every
  corner of the slice uses it, and the SDC derates its delays by 10%.
- The views' setup and hold constraints are scalars, taken at the 30 ps
  clock edge and an ideal data edge. A top whose edge at a slice's clock pin
  differs from 30 ps is read about 0.2 ps of hold per ps of difference away
  from its flat timing, which ``make check-flat-timing`` measures.
- The clock tree path arcs of the top's views count from the clock port
  without its driving cell and without derates, while sign-off's register
  arrivals (Clocks) are taken with the BUFx4 driver.
- The top's hold and slew ECO of release 1.0 and of the build of 05b53a4
  read sign-off's func mode only. It now reads every mode (runs/eco-modes.rst),
  but leaves out the shift checks on scan flops' data pins that its own
  session does not time.
- Every IR figure is an estimate resting on the memory power model.
- The port delays of the hand-off SDCs count from one register clock pin of
  each clock, chosen at the slow corner. At the fast corner that register's
  arrival can differ from the mean of all registers. Any change to the clock
  tree needs the SDCs written again (``make handoff``).
- The slice's clock tree path arcs leave out the memory macros' clock pins.
  Since f624828 the view script leaves out every instance whose LEF class is
  BLOCK, so that a hardened block counts through its own view; the memory
  macros have that class too. The slice's slow view gives 301.5 ps as its
  maximum, where the views before gave 319.1 ps. Since bd1eefd the script leaves out only the block whose view it
  is given (``VIEW_BLOCK_LIB``), and the slice's slow maximum is 319.1 ps
  again on the f624828 slice (scratch views); no build has used it yet.
- Every clock-to-output arc of the late Liberty views, the top's among them,
  is the late arrival at that output (``write_timing_model``), so a tool that
  checks hold through a late view alone counts it for the early path too.
  Without derates, the early arrival at the top's outputs in the release
  build is as low as 0.706 of the late one at FF (``m_axis_tdata[172]``,
  482.0 against 683.0 ps, at an 8 ps clock edge against 30 ps) and 0.726 at
  SS (scratch OpenSTA sessions on that build's final database,
  runs/flat-timing.rst), as the output mux picks between the ``primary`` and
  ``spare`` registers. Hold is therefore checked through the early views
  (Hand-off views), which need no derate of their own. They hold for loads
  from zero to the last index point of each table and for edges of 8 to 60
  ps at the clock pins.
