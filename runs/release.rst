Release build
=============

The release build is one ``make signoff`` from a clean clone with an empty
build folder. Each stage of it leaves a stamp with its commit in
``build/stamps`` (Makefile, since 573febd), so that a build stopped part way
continues in the same folder with the same command; a stamp of another
commit stops it.

The build of 05b53a4 below is the latest clean build, with both levels
through sign-off and the own scripts. The build of f624828 is the release
run of release 1.0 (doc/release.rst). The build of ec78e7f and the second ECO round made by
hand on it came before, and are kept for their findings.

Build of 05b53a4
----------------

Started at 21:11 UTC on 2026-12-26 in a clean clone of 05b53a4
(``/var/cache/rel6/src``, build folder ``/var/cache/rel6/build``), with an
empty HOME and ``make signoff FLOW_CORES=12 TOP_CORES=12
SIGNOFF_CORES=12``. 05b53a4 carries 62f6712 (second ECO round) and bd1eefd
(early derate on the slice views, the memories' clock pins in the slice's
clock-tree arcs), without the ``gse:electrical`` pending row. A build of
bd1eefd had run from 19:22 to 21:10 and was stopped for that row. The
session that started the build ended at about 00:10 with the top's detailed
route running, which the stop killed. At 00:25 on 2026-12-27 the same
command in the same folder, with the same empty HOME, carried it on from its
stamps: the top's flow went on from its global-routed database
(``5_1_grt.odb``) and ran the detailed route again from its start.

==================================== ============ ===============================
Stage                                Ended        Result
==================================== ============ ===============================
slice to GDS, its timing ECO         22:25        ``slice-build`` stamp
slice full sign-off ``--record``     22:39        SIGNOFF PASS, 27 passed
top synthesis and floorplan          22:32
top placement                        22:57
top clock tree and its repair        23:13        13,908 hold buffers
top global route and its repairs     23:36        no overflow
stop, and the same command again     00:25        the detailed route lost
top detailed route                   01:22        57 min, 0 violations
top fill, final report and GDS       01:38        ``top-flow`` stamp
top timing sign-off (pre-ECO)        01:59        slack 40 of 45, electrical pass
top ECO round 1 and its route        03:15        33 markers left
marker route of round 1              03:49        0 violations
top final report and GDS again       04:04
timing-only sign-off of round 1      04:24        slack 45 of 45, electrical pass
(no second round)
top full sign-off ``--record``       05:18        SIGNOFF OPEN, 27 passed
hand-off views and own scripts       06:21        all pass; verdict step fails
==================================== ============ ===============================

The slice's figures equal those of the release build (setup +2.9 ps, hold
+8.8 ps, IR drop 0.511%, 100.4 mW, 48,931 synthesis cells), and its views
gave the same early-to-late ratios as the scratch views (0.9313 at SS,
0.9325 at TT, 0.9366 at FF; the top's 0.88 against at most 0.8848). The
top's tree step found 4,327 endpoints under its 10 ps hold margin and ended
at -34.0 ps hold and -31.4 ps setup on placement parasitics (release build:
15,415 buffers, -31.3 and -34.1 ps); global route had no overflow, and its
repairs ended at +0.4 ps setup and -14.8 ps hold
(``u_ingress.entry[71]``), with 586 more hold buffers. The detailed route
ended with no violation after eight iterations (17,515, 2,168, 1,320, 22,
2, 1, 1, 0).

The timing-only sign-off of the routed top before its ECO
(``build/signoff_eco/gse``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 319 s
   FAIL  slack        40 of 45 items passed, 321 s
         fail setup/func/SS: -0.005449 ns (at least 0), g_row[0].u_drain_spine.merged[0][259]$_DFF_P_/QN to g_row[0].u_normalizer.g_pixel[0].u_pixel.u_reciprocal.offset[6]$_DFF_P_/D; 12 of 22246 endpoints miss, by 0.02779 ns in all
         fail hold/func/FF: -0.004742 ns (at least 0), s_axis_tdata[258] to u_ingress.entry[258]$_DFF_P_/D; 72 of 22241 endpoints miss, by 0.07884 ns in all

Shift and mbist gave the same misses. Unlike the release build's routed top
(8 slew pins over, worst 0.408 ns), no pin was over the slew limit, and no
hold path from a slice output into the spine missed with the early derate
of bd1eefd on the views.

The ECO (``eco_hold.log``):

.. code-block:: text

   [INFO FLW-0982] hold ECO: 145 endpoints under 0.002 ns at sign-off's fast corner
   [INFO FLW-0989] slew ECO: 1 drivers of pins over the slew limit swapped to SLVT: {_49757_ INVx1_ASAP7_75t_R}
   [INFO FLW-0985] hold ECO: 692 buffers swapped to SLVT, 310 SLVT buffers added, 0 taken out again for setup
   [INFO FLW-0991] setup ECO: 44 cells swapped to SLVT
   [INFO FLW-0986] hold ECO: endpoints estimated outside the margins: 1
   [INFO FLW-0986]   g_row[0].u_normalizer.g_pixel[0].u_pixel.u_reciprocal.offset[2]$_DFF_P_/D hold 0.0981 setup 0.0006
   [INFO FLW-0990] slew ECO: 0 pins given a buffer of their own
   [INFO FLW-0987] hold ECO: 145 nets routed again

The ECO's route stopped once on DRT-1231 at ``u_ingress.entry[394]/D``,
whose net lost its wires before the route started again, and then stopped at
its limit of 16 iterations with 33 markers (27 shorts, 3 end-of-line
keep-outs, 1 end-of-line spacing, 1 cut spacing table, 1 metal spacing).
The marker route took the 56 nets of the markers and ended with no violation
after four iterations (39, 1, 1, 0). The timing-only sign-off of that round
(``build/signoff_eco2/gse``) passed slack in all 45 items (setup +0.9 ps,
hold +2.2 ps) and electrical in all 19, so ``make signoff`` made no second
round.

The top's full sign-off (``build/signoff/gse``, ``--record``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 353 s
   PASS  slack        45 of 45 items passed, 372 s
   OPEN  mutants      1 of 2 items passed, 1036 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  routing      5 of 5 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 3264 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN gse (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check of the top passes but mutants, whose ``tool:`` row holds it
OPEN (runs/mutants.rst). Its figures, from its items:

=============================== ============================== ==============================
Item                            Build of 05b53a4               Release build of f624828
=============================== ============================== ==============================
setup, SS                       +0.9 ps                        +1.8 ps
hold, FF                        +2.2 ps (``s_axis_tdata[257]``) +0.6 ps
worst signal slew               0.296 ns (``_49961_/A``, SS)    0.354 ns, 1 pin over
port skew, SS / TT / FF         40.1 / 28.5 / 21.9 ps          41.9 ps at SS
clock-pin slew                  33.7 ps                        45.7 ps
IR drop at the bumps            1.519% VDD, 1.445% VSS         1.520%, 1.446%
power, sustained run, TT        640.2 mW                       641.4 mW
cell area                       9,108 um2                      9,387 um2
placed cells                    65,819                         69,421
wire length                     796,665 um                     802,052 um
DRC, routing, LVS               clean                          clean
mutants                         23 of 30, 18 of 20             23 of 30, 18 of 20
=============================== ============================== ==============================

The own scripts (``make -k own-checks``, log ``/var/cache/rel6/build.log``):

.. code-block:: text

   SCAN TRACE PASS gse_slice: 2 chains, longest 3646 flops
   SCAN TRACE PASS gse: 14 chains, longest 9234 flops
   RESET X PASS no control output unknown in 1500 clk cycles after reset
   FIGURE mbist_cycles 2526
   OUTLINE PASS: gse_slice
   OUTLINE PASS: gse
   SLVT PASS: gse_slice has 6228 SLVT cells, 11.21% of 55556, within 25%
   SLVT PASS: gse has 6883 SLVT cells, 10.46% of 65819, within 25%
   VDD      1.519%     0.511%     2.030%       2.538%     3.000%
   VSS      1.445%     0.445%     1.891%       2.363%     3.000%
   IR LEVELS PASS
   FLAT TIMING PASS: 6 sessions, slack in ns
   HANDOFF PASS all views

The damaged-input demonstrations of the simulation checks (a damaged scan
trace, scan shift, reset and planted memory faults) failed as they must.
Flat timing's worst paths (``build/checks/flat/*.tsv``): setup +0.9 ps at SS
into ``u_reciprocal.offset[2]`` of the first normalizer, hold +2.2 ps at FF
into ``u_ingress.entry[257]``, both as in the top's own sign-off, with no
failing endpoint in any session; every session read 0 drivers without
parasitics on a net and 0 partly annotated (3,929 unannotated driver pins
lie on no net), with each of the 6 slice copies read from its own SPEF;
shift passes with +3.1 ps of hold at FF. The
last step, ``signoff-verdicts``, failed with "gse is not signed off", since
the top's verdict is SIGNOFF OPEN, so ``make signoff`` exited with an error
after every stage had run.

Wall time: 21:11 to about 00:10 in the first session and 00:25 to 06:21 in
the second, about 9 hours of running with 12 threads, of which about an hour
went to the detailed route that the stop killed and ran again.

Build of f624828, the release run
---------------------------------

Started at 10:58 UTC on 2026-12-26 in a clean clone of f624828
(/var/cache/rel4/src, build folder /var/cache/rel4/build), with an empty
HOME and::

   make signoff FLOW_CORES=12 TOP_CORES=12 SIGNOFF_CORES=12

f624828 carries both view fixes (065604c: no output load in the arcs;
f624828: a block's clock pin counts only through its view) and the two-round
top ECO of 9c64905 and bf904ef. The build stopped at about 12:12, when the
session that had started it ended, with the ``slice-build`` stamp written
and the slice's sign-off and the top's synthesis running. At 12:31 the same
command in the same folder, with an empty HOME, carried it on from its
stamps; it ran the slice's sign-off and the top's flow again from their
starts.

==================================== ============ ===============
Stage                                Ended        Took
==================================== ============ ===============
slice to GDS, its timing ECO         12:07:13     69 min
``slice-build`` stamp                12:07:13
stop, and the same command again     12:31        about 19 min lost
slice full sign-off ``--record``     12:44:05     13 min, SIGNOFF PASS
slice views, top synthesis           12:33:46     3 min
top floorplan and grid               12:35:39     2 min
top placement                        12:52:54     17 min
top clock tree and its repair        13:04:19     11 min
top global route and its repairs     13:24:45     20 min, no overflow
top detailed route                   14:06:44     42 min, 0 violations
top fill, final report and GDS       14:17:54     11 min
top timing sign-off (pre-ECO)        14:32:10     14 min
==================================== ============ ===============

The top's tree step now saw the slices' outputs as early as they are. Its
hold repair on placement parasitics found 4,754 endpoints under its 10 ps
margin (4,122 in the build of ec78e7f), with a total of -131.6 ns against
-103.9 ns, and inserted 15,415 hold buffers (2,429), ending at -31.3 ps
(-55.2 ps) on ``u_ingress.entry[486]``. Setup after that repair read -34.1
ps (-3.8 ps). Global route had no overflow; its repairs ended with setup at
+0.6 ps and hold at -10.6 ps on global-route parasitics
(``u_ingress.entry[379]``; -16.4 ps in the build of ec78e7f), with 919 more
hold buffers. The detailed route took 42 minutes and ended with no violation
after seven iterations (18,312, 2,381, 1,530, 38, 6, 6, 0).

The timing-only sign-off of the routed top before its ECO
(``build/signoff_eco/gse``):

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 231 s
         fail slew/func/SS: 8 pins over; worst place13254/A 0.4078 ns (at most 0.32), place13786/A 0.4072 ns (at most 0.32)
   FAIL  slack        40 of 45 items passed, 232 s
         fail setup/func/SS: -0.012103 ns (at least 0), u_egress.g_stream[1].count[0]$_SDFF_PN0_/QN to u_egress.primary[200]$_DFF_P_/D; 103 of 22246 endpoints miss, by 0.3133 ns in all
         fail hold/func/FF: -0.003082 ns (at least 0), s_axis_tdata[472] to u_ingress.entry[472]$_DFF_P_/D; 14 of 22241 endpoints miss, by 0.01365 ns in all

Shift and mbist gave the same misses. No hold path from a slice output into
the spine missed: the worst hold at SS was +16.0 ps, inside a normalizer.
The setup misses are egress paths from the stream counters into the
``primary`` registers, which carry three hold buffers each from the tree
step's repair (``hold24423``, ``hold24424``, ``hold22211`` on the worst).
The slew misses are long nets from placement buffers to slice ``in_data``
pins and their neighbours in the spine.

The ECO (``eco_hold.log``):

.. code-block:: text

   [INFO FLW-0982] hold ECO: 59 endpoints under 0.002 ns at sign-off's fast corner
   [INFO FLW-0989] slew ECO: 5 drivers of pins over the slew limit swapped to SLVT
   [INFO FLW-0985] hold ECO: 304 buffers swapped to SLVT, 142 SLVT buffers added, 0 taken out again for setup
   [INFO FLW-0991] setup ECO: 196 cells swapped to SLVT
   [INFO FLW-0986] hold ECO: endpoints estimated outside the margins: 0
   [INFO FLW-0990] slew ECO: 12 pins given a buffer of their own
   [INFO FLW-0987] hold ECO: 64 nets routed again

Since the round left no endpoint outside its margins, ``make signoff`` made
no second round. The route of the ECO stopped once on DRT-1231 at
``u_ingress.skid[304]/D``, whose net lost its wires before the route started
again (flow/scripts/drt_retry.tcl), and then ran its 64 iterations
(731, 34, then 762, 64, 61 and 31 from the eleventh on), 56 minutes in all.
Its 31 markers (20 shorts, 6 end-of-line keep-outs, 4 cut spacings, 1 metal
spacing, all on M2) lay among the ``s_axis`` entry registers and their hold
buffers at the west edge (x = 10 to 37 um). ``make top-eco-hold`` then ran
its marker route (``top-eco-ndr-route``): the 44 nets of the markers lost
their wires and were routed again, with no violation after four iterations
(52, 9, 4, 0) in 28 minutes.

==================================== ============ ===============
Stage                                Ended        Took
==================================== ============ ===============
top hold and slew ECO, its route     15:28:53     57 min (64 route iterations)
marker route of the ECO              about 15:57  28 min
top final report and GDS             16:07:48     about 10 min
``top-build`` stamp                  16:07:48
top full sign-off ``--record``       16:56        48 min (DRC 2,910 s)
hand-off views                       17:02:43     6 min
``signoff-top`` stamp                17:02:43
own scripts                          17:48:02     45 min
==================================== ============ ===============

The top's full sign-off (``--record``, 12 threads, build/signoff/gse):

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 233 s
           fail slew/func/SS: 1 pins over; worst place13948/A 0.3541 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place13948/A 0.3405 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place13948/A 0.3362 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 245 s
   OPEN  mutants      1 of 2 items passed, 813 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  lvs          7 of 7 items passed, 1036 s
   PASS  routing      5 of 5 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL gse (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Shift and mbist give the same slew miss. Against the pre-ECO run and the top
of the ec78e7f build after its second round (bf904ef):

.. list-table::
   :header-rows: 1

   * - Figure
     - ec78e7f build, second round
     - f624828, before the ECO
     - f624828, after the ECO
   * - setup, SS
     - +4.1 ps
     - -12.1 ps, 103 endpoints
     - +1.8 ps (``s_axis_tdata[498]`` into ``u_ingress.entry[498]``)
   * - hold, FF
     - +1.9 ps
     - -3.1 ps, 14 endpoints
     - +0.6 ps (``s_axis_tdata[242]`` into ``u_ingress.entry[242]``)
   * - hold, SS / TT
     - +15.8 / +6.9 ps
     - +16.0 / +6.9 ps
     - +11.2 / +5.7 ps
   * - worst hold from a slice output into the spine, FF
     - read through views with the output load
     - +7.2 ps (``g_slice[2].u_slice/dr_data[95]``)
     - met
   * - signal slew, SS
     - 0.299 ns, none over
     - 8 pins over, worst 0.408 ns
     - 1 pin over, 0.354 ns (``place13948/A``)
   * - port skew, SS / TT / FF (limit 44.4)
     - 43.8 / 38.2 / 35.0 ps
     - 41.8 / 38.9 / 37.1 ps
     - 41.9 / 38.9 / 37.1 ps
   * - clock-pin slew (limit 60)
     - 39.0 ps
     - 45.7 ps (TT)
     - 45.7 ps (TT)
   * - ``s_axis_tready``, setup at SS against its 580 ps budget
     - +39.3 ps
     - -
     - +41.8 ps
   * - IR drop, VDD / VSS, fed at the bumps (limit 1.8%)
     - 1.520% / 1.445%
     - -
     - 1.520% / 1.446%
   * - power, sustained run, TT
     - 640.8 mW
     - -
     - 641.4 mW
   * - mutants, all modules / control
     - 23 of 30 / 18 of 20
     - -
     - 23 of 30 / 18 of 20
   * - cells placed, cell area
     - 65,466, 9,071 um2
     - -
     - 69,421, 9,387 um2
   * - wire length
     - -
     - -
     - 802,052 um

The slew miss is new to the ECO. ``place13948/A`` hangs on ``net13949``, a
net of one of the slices' shared inputs (``in_data[482]`` of slices 0 and 3,
from ``in_data[2018]`` of the spine through ``place13950``), which the flow
keeps from repair because it crosses the hardened blocks (FLW-0953, 49 such
nets). It runs about 267 um of wire, and its route is the same before and
after the ECO. Sign-off's extraction gave it 35.3 fF before the ECO and 40.7
fF after: the wires that the ECO and its marker route laid beside it added
coupling, and the pin, under the limit before (it was not among the 8), read
0.354 ns after. The ECO estimates only the hold and setup of the endpoints it
repairs, and reported none outside its margins, so ``make signoff`` made no
second round; sign-off is the first to see the new miss.

Fixes after the release (not in f624828 or v1.0):

- ``make signoff`` decides the second ECO round from a timing-only sign-off
  of the first round's layout, which now always runs: a round follows when
  its slack or electrical check does not pass, or it wrote no report (Makefile,
  ``ECO_CHECKS_PASS``). Tried on the reports of this build: the full sign-off
  and the pre-ECO run give a second round, the top sign-off of the second
  round on the ec78e7f build gives none, and a missing report gives one. The
  slew part of the ECO then swaps the driver or gives the far pin a buffer
  of its own, as it did for the 8 pins before.
- The ECO's detailed route ends after 16 iterations
  (``ECO_HOLD_DROUTE_END_ITER``, flow/scripts/drt_retry.tcl); markers left
  after them go to the marker route, which here cleared in 4 iterations what
  the ECO's route had held at 31 for 53.

- bd1eefd: the top's constraints give the slice views an early cell-delay
  derate of 0.88 of their own, since the views' clock-to-output arcs are the
  late arrivals (runs/flat-timing.rst), and each slice view session checks
  it against its own ratio of early to late arrivals. A timing-only
  sign-off of this build's final top with the new constraints
  (``/var/cache/chk_sdc``, 4 threads, views and parasitics of this build)
  passed its sdc, constrained and exceptions checks and read hold at FF at
  -8.2 ps on 8 endpoints, the worst ``merged[0][276]`` from
  ``g_slice[2].u_slice/dr_data[95]`` (flat timing: -3.1 ps), and -1.1 ps on
  one at TT; hold at SS fell from +11.2 to +2.1 ps, and setup stayed at
  +1.8 ps. The early sign-off checks of
  the top (``make check-early-top`` in a scratch clone of bd1eefd
  with this build's slice placement) passed, with ``sdc`` 33 of 33.

A second ECO round with both fixes was made by hand on a copy of this
build's routed top (``/var/cache/r2test``, 4 threads, at nice 19 beside
another build): ``make top-eco-hold ECO_HOLD_SIGNOFF=/var/cache/chk_sdc
ECO_HOLD_INPUT=6_1_fill.odb``, the command that ``top-eco-second`` runs,
from the timing-only sign-off with the constraints of bd1eefd above. Its
log (``eco_hold.log``):

.. code-block:: text

   [INFO FLW-0982] hold ECO: 17 endpoints under 0.002 ns at sign-off's fast corner
   [INFO FLW-0985] hold ECO: 44 buffers swapped to SLVT, 29 SLVT buffers added, 0 taken out again for setup
   [INFO FLW-0991] setup ECO: 16 cells swapped to SLVT
   [INFO FLW-0986] hold ECO: endpoints estimated outside the margins: 0
   [INFO FLW-0990] slew ECO: 1 pins given a buffer of their own: {place13948/A (net13949, 1 of 3 loads, buffer at 200.8 179.4)}
   [INFO FLW-0987] hold ECO: 18 nets routed again

Its detailed route ended clean after four iterations (116, 11, 11, 0
violations), about an hour at that load, so no marker route ran; the final
report and GDS followed. A timing-only sign-off of the result
(``/var/cache/r2sig``, 4 threads, the slice and views of this build):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 479 s
           fail pending/*: nothing fails under the pending row gse:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  slack        45 of 45 items passed, 481 s
   PASS  corners      14 of 14 items passed, 481 s
   PASS  constrained  26 of 26 items passed, 1781 s
   PASS  exceptions   3 of 3 items passed, 1781 s
   PASS  clocks       24 of 24 items passed, 1781 s
   PASS  sdc          33 of 33 items passed, 1782 s

Setup +3.1 ps (SS), hold +8.9, +5.6 and +2.1 ps at SS, TT and FF, worst
slew 0.295 ns (``_49952_/A``, SS), port skew 41.9 ps and clock-pin slew 45.7
ps. ``make check-flat-timing`` on it (``/var/cache/r2sig/checks``, 3
threads) gave FLAT TIMING PASS in all six sessions, hold +2.1 ps at FF in
func and mbist (-3.1 ps on this build). Only the stale pending row failed,
so 05b53a4 took it out. This is a scratch round on this build's layout, not
a build of its own; the checks outside the timing group were not run on it.

None of these has been through a full build yet.

The own scripts of ``make signoff`` on this build (``make -k own-checks
signoff-verdicts``, log of the build, build/sims and build/checks of that
folder):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-scan-shift``
     - SCAN TRACE PASS (slice 2 chains, top 14 chains, longest 9,234
       flops); every chain shifted at 10 ns (7,356 cycles for the slice,
       18,532 for the top) with no wrong bit
   * - ``check-reset-x``
     - RESET X PASS at both levels (no control output unknown 1,500 cycles
       after reset)
   * - ``check-gate-bist``
     - memory test PASS over the 72 macros in 2,526 cycles on the final
       netlists of both levels; ``mbist_fail`` high with the planted faults
   * - damaged inputs of the three above
     - each fails, as it must
   * - ``check-outline``
     - OUTLINE PASS at both levels
   * - ``check-slvt``
     - SLVT PASS: slice 11.21%, top 9.49% (14.56% after the second round on
       the ec78e7f build, whose ECO swapped 2,328 buffers to SLVT against
       304 here)
   * - ``check-ir-levels``
     - IR LEVELS PASS: 2.539% (VDD) and 2.364% (VSS) at 1.25 times the
       workload, against 3.0% (runs/ir-levels.rst, maps in runs/ir/)
   * - ``check-flat-timing``
     - FLAT TIMING FAIL, 2 of 6 sessions: hold at FF in func and mbist, -3.1 ps
       on 3 endpoints (below); setup and every SS session pass
   * - ``check-handoff``
     - HANDOFF PASS, every view of both levels
   * - ``signoff-verdicts``
     - fails: gse is not signed off

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0018      0    0.0018    0.0029    0.0112      0    0.0112    0.0298       0
   func   FF        0.1228      0    0.1228    0.1632   -0.0031      3    0.0006    0.0088       0
   shift  SS        4.8970      0    0.4760    4.7183    0.0160      0    0.0112    0.0298       0
   shift  FF        5.1102      0    0.6359    4.8246    0.0052      0    0.0006    0.0088       0
   mbist  SS        0.0018      0    0.0018    0.0056    0.0112      0    0.0112    0.0298       0
   mbist  FF        0.1228      0    0.1228    0.1632   -0.0031      3    0.0006    0.0088       0
   FLAT TIMING FAIL: 2 of 6 sessions, slack in ns

Every session checked its 280 sample nets against their SPEF without a
difference, and no driver was partly annotated. Against the top of the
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
does through the slice's fast view. The cause of that difference has not
been read, and the paths have not been repaired: the top's ECO works from
the top's own sign-off, which reads them as met.

Wall time
~~~~~~~~~

The build ran 1 h 14 min until the stop (10:58 to about 12:12) and 5 h 17
min after it (12:31 to 17:48:02), so about 6 h 31 min at 12 threads, of
which about 19 minutes of slice sign-off and top synthesis were run again
after the stop. The top's ECO route and its marker route took 85 minutes of
it. ``make signoff`` ended with exit status 2, from ``signoff-verdicts``
(``gse is not signed off``).

Build of ec78e7f
----------------

Started at 02:59:40 UTC on 2026-12-26 in a clean clone of ec78e7f
(/var/cache/rel2/src, build folder /var/cache/rel2/build), with an empty
HOME and::

   make signoff FLOW_CORES=12 TOP_CORES=12 SIGNOFF_CORES=12

Two earlier starts of the same kind, of 0765900 at 00:53 and of 6a4ee80 at
01:46, were stopped in the slice's flow to take in the fixes of
runs/slice-views.rst; nothing of theirs is used.

Stages finished so far (times from the logs' stamps):

==================================== ============ ===============
Stage                                Ended        Took
==================================== ============ ===============
slice flow to GDS (``finish``)       about 03:59  about 60 min (detailed route 31.4 min)
slice timing sign-off and swap ECO   04:13:50     about 14 min (4 swaps)
``slice-build`` stamp                04:13:50
slice full sign-off ``--record``     04:29:09     15.3 min, SIGNOFF PASS
``signoff-slice`` stamp              04:29:09
slice views, top synthesis           04:19:47
top placement                        04:41:11     19.4 min
top clock tree                       04:52:01     10.8 min
==================================== ============ ===============

The slice's sign-off ``--record`` (build/signoff/gse_slice of that build)
gave SIGNOFF PASS with setup +2.9 ps (SS), hold +8.8 ps (FF), port skew
19.8 ps, clock-pin slew 30.7 ps, IR drop 0.511%, 100.4 mW and 0 DRC
violations on the die of 20,966 um2: the same figures as the slice of the
abac8d2 build, built at 10 threads.

The slice's views of this build report, for each corner, the derates added
to the inputs' constraints (up to 53.9 ps of setup and 25.1 ps of hold in
the slow view, 28.1 and 15.0 ps in the fast one) and the clock-tree arcs
from the register arrivals (``clk`` 225.8 to 319.1 ps at SS, rising edge),
as on the abac8d2 slice.

The top's tree step gave the slices' clock pins their own drivers and five
buffers on their wires (FLW-0974), took 2 of 16 delay buffers out of the
register tree against the slices' latency, and ended with setup at -3.8 ps
and hold at -55.2 ps on placement parasitics. The hold misses lie on the
``s_axis`` inputs into the ingress entry registers
(``u_ingress.entry[424]/D``), the class that the routed hold ECO repaired in
the abac8d2 build.

The top's flow then went on (stage times from the logs):

==================================== ============ ===============
Stage                                Ended        Took
==================================== ============ ===============
top global route and its repairs     05:10:43     18.6 min
top detailed route                   05:57:18     46.6 min, 0 violations
top fill, final report and GDS       06:10:12     about 13 min
``top-flow`` stamp                   06:10
top timing sign-off (pre-ECO)        about 06:21  about 5 min of checks
==================================== ============ ===============

The top's detailed route took 46.6 minutes at 12 threads (43.0 minutes in
the router) and ended with no violation after six iterations (17,651, 2,124,
32, 1, 1, 0). The top of the abac8d2 build, with the tree's double spacing
on its clock root nets, took 116 minutes at 10 threads (19,724 after the
first iteration). Global route ended with no overflow after extra
iterations; its repair left hold at -16.4 ps on global-route parasitics
(``u_ingress.entry[503]/D``).

The timing-only sign-off of the routed top before its ECO
(``build/signoff_eco/gse`` of that build), through the slices' new views:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst _49721_/Y 0.3251 ns (at most 0.32)
   FAIL  slack        37 of 45 items passed
         fail setup/func/SS: -0.026597 ns, g_row[0].u_drain_spine.merged[0][266]/QN to
              g_row[0].u_normalizer.g_pixel[0].u_pixel.g_channel[2].scaled_s[0][33]/D; 7 of 22246 endpoints miss
         fail hold/func/FF: -0.017419 ns, s_axis_tdata[511] to u_ingress.entry[511]/D; 317 of 22241 endpoints miss
         fail hold/func/TT: -0.004776 ns, s_axis_tdata[511] to u_ingress.entry[511]/D; 13 of 22241 endpoints miss
   PASS  corners      14 of 14 items passed

Shift and mbist give the same misses. No slice clock pin broke the 60 ps
limit that the new views carry, and no hold check at a slice input failed.
Against the top of abac8d2 before its ECO (setup -1.1 ps on 2 endpoints,
hold -2.3 ps on 15), setup is 25 ps worse on a normalizer path and hold 15
ps worse on the ingress inputs, whose entry registers the port balance put
9 ps after the budgets' reference this time (817.4 to 839.9 ps against
830.6 ps; 5 ps before it in abac8d2). These paths have not been read
further.

The build stopped at 06:22 in the top's ECO, when the session that had
started it ended. At 06:42 the same command in the same folder carried it
on from the stamps (``slice-build``, ``signoff-slice``, ``top-flow``): it
put the routed top back (``6_1_fill_route.odb``), wrote its final report and
GDS again and went on with ``top-build``.

==================================== ============ ===============
Stage                                Ended        Took
==================================== ============ ===============
top timing sign-off (pre-ECO), again 07:01:37     19.5 min (with the command's exception audit)
top hold and slew ECO, its route     07:35:49     34 min
top final report and GDS             07:46:43     11 min
``top-build`` stamp                  07:46:43
top full sign-off ``--record``       08:28:42     42 min (DRC 2,518 s)
hand-off views                       08:33:53     5 min
``signoff-top`` stamp                08:33:53
own scripts                          09:14:56     41 min
==================================== ============ ===============

The timing sign-off of the routed top before the ECO gave the same figures
as before the stop. The ECO's log (``eco_hold.log``):

.. code-block:: text

   [INFO FLW-0982] hold ECO: 432 endpoints under 0.002 ns at sign-off's fast corner
   [INFO FLW-0989] slew ECO: 4 drivers of pins over the slew limit swapped to SLVT: {_49469_ INVx1_ASAP7_75t_R} {_50168_ INVx1_ASAP7_75t_R} {_49979_ INVx1_ASAP7_75t_R} {_49721_ INVx1_ASAP7_75t_R}
   [INFO FLW-0985] hold ECO: 2213 buffers swapped to SLVT, 1237 SLVT buffers added
   [INFO FLW-0991] setup ECO: 23 cells swapped to SLVT
   [INFO FLW-0986] hold ECO: endpoints estimated outside the margins: 60
   [INFO FLW-0986]   u_ingress.entry[511]$_DFF_P_/D hold -0.0058 setup 0.0394
   [INFO FLW-0990] slew ECO: 0 pins given a buffer of their own:
   [INFO FLW-0987] hold ECO: 432 nets routed again

Of the 432 endpoints, 426 are ingress entry registers fed by the ``s_axis``
inputs and six are scan inputs of normalizer registers (the sign-off run's
func FF slacks under 2 ps). The ECO gave each at most 3 buffers
(``ECO_MAX_ADDED=3``). It left 60 entry registers estimated outside its
margins: 59 under the hold margin with 29.8 to 39.7 ps of setup left at SS,
and ``entry[71]``, whose last buffer took its setup to 2.9 ps. The route of the 432 nets ended with no violation after four iterations
(718, 112, 91, 0).

The top's full sign-off (``--record``, 12 threads, build/signoff/gse of that
build):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 300 s
           fail pending/*: nothing fails under the pending row gse:electrical: remove the row
   FAIL  slack        42 of 45 items passed, 304 s
           fail hold/func/FF: -0.005057 ns (at least 0), s_axis_tdata[511] to u_ingress.entry[511]$_DFF_P_/D; 51 of 22241 endpoints miss, by 0.1072 ns in all
   OPEN  mutants      1 of 2 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  routing      5 of 5 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 2518 s
   SIGNOFF FAIL gse (not signed off): 25 passed; failed: slack, electrical; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

Shift and mbist give the same hold miss. Against the pre-ECO run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup, SS (func, mbist)
     - -26.6 ps, 7 endpoints
     - +4.1 ps
   * - hold, FF
     - -17.4 ps, 317 endpoints
     - -5.1 ps, 51 endpoints
   * - hold, TT
     - -4.8 ps, 13 endpoints
     - +2.2 ps
   * - worst signal slew, SS
     - 0.325 ns (``_49721_/Y``), 1 pin over
     - 0.299 ns (``_54882_/A``), none over
   * - port skew, SS / TT / FF
     - -
     - 43.8 / 38.2 / 35.0 ps (limit 44.4)
   * - clock-pin slew
     - -
     - 39.0 ps (limit 60)
   * - IR drop, VDD / VSS, fed at the bumps
     - -
     - 1.520% / 1.445% (limit 1.8%)
   * - power, sustained run, TT
     - -
     - 640.7 mW
   * - cells placed, cell area
     - -
     - 65,349, 9,062 um2
   * - wire length
     - 795,393 um
     - 795,286 um

The seven setup misses on the normalizer (``merged[0][266]`` into
``scaled_s[0][33]``) closed by the ECO's 23 SLVT swaps. Their worst path
carried twelve RVT hold buffers from the flow's repair, six of them ahead of
a net of 72 loads that it shares with other endpoints, and its capture clock
came 45 ps before its launch clock at SS; the swaps took the cells' delay at
SS down. The slew miss closed by the
driver's swap, which left the pending row of the abac8d2 build with nothing
under it: the command fails a pending row that nothing fails under, so
electrical failed on the stale row alone. The row was removed in 9c64905.

The remaining hold miss has one cause. The ``s_axis`` inputs are timed from
the clock pin of a reference register, ``u_ingress.entry[21]``, at its early
arrival, and captured at the late arrival of the other entry registers: at
FF the reference is clocked at 403.0 ps and ``entry[511]`` at 467.4 ps, of
which 46 ps lie on the clock path that both share up to the gate's first
buffer, where no reconvergence credit is given to an input delay. With at
most three buffers an endpoint the ECO could not add the 17.4 ps that the
worst of them needed beside the delay it took out by swapping their path's
buffers to SLVT.

Fix (9c64905, bf904ef):

- ``ECO_HOLD_MAX_ADDED`` of 8 buffers an endpoint (flow/top.mk). The loop
  still stops when the estimate of setup at SS falls under its margin, and a
  buffer that takes it there is taken out again (it stayed in before; in
  this ECO ``entry[71]`` kept an estimated 2.9 ps of setup against a margin
  of 3). A dry run on the top after its first round, with a setup margin of
  35 ps to force it, took 75 buffers out again and ran to its end; the first
  form of the undo named the buffer by the name given to ``insert_buffer``,
  which appends a number, and stopped with FLW-0979 (bf904ef).
- ``make signoff`` runs a second ECO round, from a timing-only sign-off of
  the first round's layout, when the first round's log does not say that
  no endpoint was left outside the margins.

The own scripts of ``make signoff`` on this build (log of the build, build/checks
and build/sims of that folder):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-scan-shift``
     - SCAN TRACE PASS (slice 2 chains, top 14 chains, longest 9,234 flops),
       shift PASS at both levels
   * - ``check-reset-x``
     - RESET X PASS at both levels (no control output unknown 1,500 cycles
       after reset)
   * - ``check-gate-bist``
     - memory test PASS over the 72 macros in 2,526 cycles on the final
       netlists, and FAIL with the planted faults
   * - ``check-outline``
     - OUTLINE PASS at both levels
   * - ``check-slvt``
     - SLVT PASS: slice 11.21%, top 14.23% (9.0% in the abac8d2 build, before
       the ECO's 2,213 swaps and 1,237 SLVT buffers)
   * - ``check-ir-levels``
     - IR LEVELS PASS: 2.539% (VDD) and 2.363% (VSS) at 1.25 times the
       workload, against 3.0%
   * - ``check-flat-timing``
     - FLAT TIMING FAIL, 4 of 6 sessions (below)
   * - ``check-handoff``
     - HANDOFF PASS, every view of both levels
   * - ``signoff-verdicts``
     - fails: gse is not signed off

Flat timing failed in func and mbist at both corners:

.. code-block:: text

   FLAT FAIL func SS: hold clk -0.0408 ns at g_row[0].u_drain_spine.merged[0][96]$_DFF_P_/D, 142 failing endpoints
   FLAT FAIL func FF: hold clk -0.0289 ns at g_row[0].u_drain_spine.merged[0][268]$_DFF_P_/D, 216 failing endpoints
   FLAT PASS shift SS
   FLAT PASS shift FF

The failing endpoints are the spine's ``merged`` registers, which take the
slices' ``dr_data`` outputs. The top's sign-off read the worst of them at
+37.6 ps (``g_slice[1].u_slice/dr_data[96]`` into ``merged[0][96]``, SS).
Flat timing has the slice's drain register at 598.4 ps and the spine's
register at 755.0 ps, and the data at the slice's pin 326.5 ps after the
slice's clock pin. Through the slice's view the top read 405.9 ps for the
same arc: the view's 427.3 ps at the pin's 1.1 fF, with the top's early
derate of 0.95 (an own OpenROAD session on this top and its views).

The cause is in the views (flow/scripts/views.tcl). The slice's SDC puts 30
fF on every output (``set_load 30``), and ``write_timing_model`` counts that
load into every clock-to-output arc on top of the load index of the table.
Read again in a session of its own on the slice of this build (slow corner,
derates unset as in the views):

.. list-table::
   :header-rows: 1

   * - ``dr_data[96]``
     - Rise
     - Fall
   * - arrival at the pin with ``set_load 30``
     - 442.6 ps (max)
     - 410.0 ps (min)
   * - view written with ``set_load 30``, at 1.44 fF
     - 445.4 ps
     - 428.1 ps
   * - arrival at the pin without the load
     - 346.9 ps (min)
     - 363.0 ps (max)
   * - view written without the load, at 1.44 fF
     - 365.6 ps
     - 365.5 ps

The views of the abac8d2 build carried the same load. Its flat timing passed
func, with the spine's registers clocked earlier against the slices' drain
registers; the clock-wire buffering and the tree's latency balance of this
build moved that skew. Since 065604c the views drop ``set_load`` while the SDC
is read, as they already dropped ``set_driving_cell``. The top must then be
built again on the corrected views, so that its own flow and ECO see these
hold paths; no routed top has been built on them yet. A check that compares
each written arc with the session's own arrival at the pin was tried and left
out: with the load in the session it agrees with the wrong arc as well (worst
3.7 ps on both), so it could not tell the faulty views from the good ones.

Second ECO round
----------------

The build's folder was kept as it ended. A second round of the top's ECO was
made by hand on a copy of it (/var/cache/rel2/r2, a clone of bf904ef with
copies of the build's slice, slice views, slice sign-off and top), from the
build's full sign-off of the top:

.. code-block:: text

   make top-eco-hold TOP_CORES=10 ECO_SIGNOFF=<build>/signoff ECO_HOLD_INPUT=6_1_fill.odb

The ECO script and settings were those of 9c64905 (8 buffers an endpoint). The
undo of bf904ef was not needed: no buffer was taken out again, so the
script of bf904ef would have made the same changes.

.. code-block:: text

   [INFO FLW-0982] hold ECO: 86 endpoints under 0.002 ns at sign-off's fast corner
   [INFO FLW-0985] hold ECO: 115 buffers swapped to SLVT, 117 SLVT buffers added, 0 taken out again for setup
   [INFO FLW-0991] setup ECO: 0 cells swapped to SLVT
   [INFO FLW-0986] hold ECO: endpoints estimated outside the margins: 0
   [INFO FLW-0987] hold ECO: 86 nets routed again

The route ended with no violation after four iterations (148, 13, 13, 0); the
ECO and its route took about 22 minutes, the final report and GDS 10 more.
The full sign-off of the top (``signoff run signoff/gse.toml -j 12
--record`` in that clone, 09:28 to 10:09) then passed every check but one:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 441 s
   PASS  slack        45 of 45 items passed, 445 s
           note: timed by the project's Liberty views as given, not flat: gse_slice
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed, 2463 s
   SIGNOFF OPEN gse (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - After the first round
     - After the second round
   * - setup, SS
     - +4.1 ps
     - +4.1 ps
   * - hold, FF
     - -5.1 ps, 51 endpoints
     - +1.9 ps (``u_ingress.entry[218]/D``)
   * - hold, TT
     - +2.2 ps
     - +6.9 ps
   * - worst signal slew, SS
     - 0.299 ns
     - 0.299 ns
   * - port skew, SS / FF
     - 43.8 / 35.0 ps
     - 43.8 / 35.0 ps (limit 44.4)
   * - ``s_axis_tready``, setup at SS against its 580 ps budget
     - -
     - +39.3 ps
   * - IR drop, VDD / VSS
     - 1.520% / 1.445%
     - 1.520% / 1.445%
   * - power, sustained run, TT
     - 640.7 mW
     - 640.8 mW
   * - cells placed, cell area
     - 65,349, 9,062 um2
     - 65,466, 9,071 um2

The slack check reads the slices through their views, whose clock-to-output
arcs carry the 30 fF load above; flat timing below is the figure that counts
at the slices' outputs.

The hand-off (``make handoff``, 10:09 to 10:15) and the own scripts (``make
-k own-checks signoff-verdicts``, 10:15 to 10:53) ran in the same clone,
with the slice's views taken as they were (``make -o`` on the views' LEF,
since the clone's newer script dates would have rewritten them):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-scan-shift``, ``check-reset-x``, ``check-gate-bist``
     - PASS at both levels; memory test over the 72 macros in 2,526 cycles;
       each fails on its damaged input
   * - ``check-outline``
     - OUTLINE PASS at both levels
   * - ``check-slvt``
     - SLVT PASS: slice 11.21%, top 14.56%
   * - ``check-ir-levels``
     - IR LEVELS PASS: 2.539% (VDD) and 2.363% (VSS) at 1.25 times the
       workload (runs/ir-levels.rst, maps in runs/ir/)
   * - ``check-flat-timing``
     - FLAT TIMING FAIL, 4 of 6 sessions
   * - ``check-handoff``
     - HANDOFF PASS, every view of both levels
   * - ``signoff-verdicts``
     - fails: gse is not signed off (OPEN on mutants)

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0029      0    0.0041    0.0029   -0.0408    142    0.0158    0.0298       0
   func   FF        0.1260      0    0.1260    0.1632   -0.0289    165    0.0019    0.0088       0
   shift  SS        4.9696      0    0.4661    4.7183    0.0202      0    0.0158    0.0298       0
   shift  FF        5.1511      0    0.6325    4.8246    0.0022      0    0.0019    0.0088       0
   mbist  SS        0.0041      0    0.0041    0.0056   -0.0408    142    0.0158    0.0298       0
   mbist  FF        0.1260      0    0.1260    0.1632   -0.0289    165    0.0019    0.0088       0

The misses are those of the first round less the ``s_axis`` inputs: at SS
137 of the spine's ``merged`` registers and 5 of the ingress's return
registers (``back``, which take the slices' credit, bad-sample and
memory-test returns), at FF 151 and 14. All are fed by slice outputs, whose
arcs the views give 60 to 80 ps late, as above.

The top's hand-off views of this round were written with the view script of
bf904ef. Besides the output load, their ``clk`` ``min_clock_tree_path``
(304.3 ps at SS) is the arrival at slice 2's clock pin: the script took the
slices' clock pins, which ``all_registers`` lists because the slice views
carry timing checks, as registers of their own. Since f624828 a block's pin
counts only through its view; the same script then gives 530.0 ps on this
top (a session outside the hand-off).

Wall time of the ec78e7f build
------------------------------

The release build ran 3 h 22 min until the stop and 2 h 33 min after it
(06:42 to 09:15), so about 5 h 55 min at 12 threads, with the top's single
ECO round. The second round took about 2 h 00 min more by hand (ECO and
route 22 min, final report and GDS 10 min, sign-off 41 min, hand-off 6 min,
own scripts 38 min), part of it beside other runs.
