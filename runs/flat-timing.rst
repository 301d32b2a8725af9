Flat timing across the hierarchy
================================

``make check-flat-timing`` (checks/flat_timing.tcl) times the top with its
six slice copies in OpenSTA. Each mode and corner has its own session, which
reads the top's final netlist and the slice's final netlist, the top's SPEF,
and the slice's SPEF once for every copy (``read_spef -path``). The session
then sources the top's constraints for its mode, so that the mode's case
analysis holds the test controls, and propagates every clock with on-chip
variation. The inputs come from make variables (``FLAT_TOP_NETLIST``,
``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF_DIR``, ``FLAT_SLICE_SPEF_DIR``,
``FLAT_SLOW_LIBS``, ``FLAT_FAST_LIBS``), which default to the two levels'
sign-off outputs in ``build/signoff``.

Build of 05b53a4
----------------

``make check-flat-timing`` within the clean ``make signoff`` of 05b53a4
(runs/release.rst), on its final netlists and sign-off parasitics. The top
of that build was repaired against slice views with the early derate of
bd1eefd:

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0009      0    0.0009    0.0029    0.0138      0    0.0135    0.0298       0
   func   FF        0.1291      0    0.1291    0.1632    0.0022      0    0.0022    0.0088       0
   shift  SS        4.9879      0    0.4397    4.7183    0.0135      0    0.0135    0.0298       0
   shift  FF        5.1642      0    0.6036    4.8246    0.0031      0    0.0022    0.0088       0
   mbist  SS        0.0009      0    0.0009    0.0056    0.0138      0    0.0135    0.0298       0
   mbist  FF        0.1291      0    0.1291    0.1632    0.0022      0    0.0022    0.0088       0
   FLAT TIMING PASS: 6 sessions, slack in ns

The worst flat paths are those of the top's own sign-off of the same build
(setup +0.9 ps into ``u_reciprocal.offset[2]`` of the first normalizer at
SS, hold +2.2 ps at ``u_ingress.entry[257]`` at FF), so flat timing and the
top's sign-off through the views now agree at the worst endpoints. No path
from a slice output into the spine is among the worst. The hold misses of
the release build (-3.1 ps at FF from slice 2's ``dr_data[95]``) are gone,
and the ``flat-timing`` row was taken out of signoff/pending.

Release build of f624828
------------------------

Run by ``make signoff`` in the release build of f624828 with the default
paths, ``MEASURE_THREADS=3`` (runs/release.rst):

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
does through the slice's fast view, and the top's ECO, which works from the
top's own sign-off, left them. The cause is read in the next section.

Scratch second ECO round with the early derate
----------------------------------------------

Run with ``make check-flat-timing`` (``MEASURE_TOP_SIGNOFF=/var/cache/r2sig/out``,
the slice's sign-off of the release build, ``MEASURE_THREADS=3``) on a
second ECO round made by hand on a copy of the release build's top from a
timing-only sign-off with the constraints of bd1eefd (runs/release.rst,
"Fixes after the release"):

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0029      0         -    0.0029    0.0112      0         -    0.0298       0
   func   FF        0.1228      0         -    0.1632    0.0021      0         -    0.0088       0
   shift  SS        4.8970      0         -    4.7183    0.0160      0         -    0.0298       0
   shift  FF        5.1102      0         -    4.8246    0.0052      0         -    0.0088       0
   mbist  SS        0.0031      0         -    0.0056    0.0112      0         -    0.0298       0
   mbist  FF        0.1228      0         -    0.1632    0.0021      0         -    0.0088       0
   FLAT TIMING PASS: 6 sessions, slack in ns

(The top column is empty because that sign-off's report was still being
written when the table was made.) The
three slice-2 paths that missed at FF now pass; the worst hold at FF, +2.1
ps, is the same figure as the top's own sign-off of that round.

Cause of the difference at the slice outputs
--------------------------------------------

Read on the release build of f624828 (``/var/cache/rel4/build``) in scratch
OpenSTA sessions: one with the sign-off run's own inputs at FF in func
(libraries, final database, ``FF.spef``, ``func.sdc``) and the path to
``merged[0][276]``, and one on the slice alone (its final database and SPEF,
the fast libraries, the slice's flow SDC without driving cell and load, a
17.8 ps edge on ``clk``) with the path to ``dr_data[95]``, early and late,
with and without the SDC's derates.

.. list-table::
   :header-rows: 1

   * - Clock pin to ``dr_data[95]`` of slice 2 at FF
     - Delay
   * - flat timing (early, derated, 21.7 ps edge at the pin)
     - 197.7 ps
   * - slice alone, early, derated 0.95
     - 200.4 ps
   * - slice alone, early, no derate
     - 211.0 ps
   * - slice alone, late, no derate
     - 218.8 ps
   * - fast view, fall arc at 2.88 fF (its table, no derate)
     - 220.6 ps
   * - the top's sign-off through the view (the arc derated 0.95)
     - 209.3 ps

The view's arc is the late arrival: OpenSTA's ``write_timing_model`` builds
every clock-to-output table from the late path only (``MakeTimingModel``
takes ``MinMax::max`` for it), and a top uses that one table for hold as for
setup. The early arrival is shorter even at one corner and without derates,
since the libraries give each pin's capacitance as a range and the early
analysis takes its low end (34.7 against 40.4 fF on the slice's
``clkbuf_4_10__f_clk_regs`` net). Of the 11.6 ps between 197.7 and 209.3
ps, that difference gives 7.4 ps once derated. The rest lies in the clock
edge (the view's table has no slew axis and was taken at 30 ps, where the
top gives slice 2's pin 17.8 ps) and in the slice's clock tree, which flat
timing reads 2.0 ps shorter than the slice alone (147.9 against 150.0 ps
from the clock pin to the register). The clock pin's arrival agreed within
1 ps (208.4 and 209.4 ps).

Fix (flow/scripts/views.tcl, constraints/gse/clocks.sdc): the top gives the
slice views an early cell-delay derate of its own,
``block_view_early_derate`` = 0.88, in place of the global 0.95. Each view
session measures, after writing its model, the early arrival at every clocked
output at an 8 ps clock edge (``VIEW_CLOCK_MIN_SLEW``; the fastest slice
clock pin of that top had 10.3 ps at FF) against the late one at the view's
30 ps, without derates, and stops (FLW-0957) when the top's value is over
the global early derate times the smallest ratio. On the f624828 slice
(scratch views, ``/tmp/gap/views``):

.. code-block:: text

   [INFO FLW-0956] early against late clock-to-output over 398 output edges: at least 0.9313 (dr_valid rise, 361.8 against 388.4 ps, clock edge 8 against 30 ps)
   [INFO FLW-0958] the top's early derate on the view, 0.8800, is at most 0.8848
   (typical: 0.9325, at most 0.8859; fast: 0.9366, at most 0.8897)

With a copy of the SDC at 0.90 the fast view stops::

   [ERROR FLW-0957] the top's early derate on block views, 0.9000, is over 0.8897 (its global 0.9500 times 0.9366): lower block_view_early_derate in bad_clocks.sdc

The same scratch session at FF with the new ``func.sdc`` reads the arc at
193.9 ps and ``merged[0][276]`` at -8.2 ps (flat: -3.1 ps), with five
endpoints under zero (-8.2 to -2.8 ps), so the top's own repair now sees
them. The derate is applied to the view's lib cell ``gse_slice``, which the
flat netlist does not have, so flat timing keeps the global derate.

The top's own Liberty views, which go to the integrator, are written the
same way. A scratch session on the release build's top (its final database
and SPEF, the sign-off run's libraries, ``flow.sdc`` without driving cells,
loads and derates) read the early and late arrivals at every output at an
8 ps and a 30 ps clock edge: the smallest ratio over 574 output edges is
0.7057 at FF (``m_axis_tdata[172]`` rise, 482.0 against 683.0 ps) and 0.7256
at SS (``m_axis_tdata[207]`` fall, 786.8 against 1084.3 ps), since each
output bit comes through the egress mux from the ``primary`` or the
``spare`` register. doc/integration.rst gives the derate that follows for a
chip's hold check through the view.

The top of the ec78e7f build and its second ECO round, whose views still
held the slice SDC's output load, are in runs/release.rst.

Top of the abac8d2 build after its hold ECO
-------------------------------------------

Run with the default paths (``build/signoff/gse``, the top's full sign-off
run after its hold ECO and marker stage, and ``build/signoff/gse_slice``),
``MEASURE_THREADS=3``:

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS        0.0008      0    0.0015    0.0029    0.0125      0    0.0119    0.0298       0
   func   FF        0.1278      0    0.1282    0.1632    0.0024      0    0.0024    0.0088       0
   shift  SS        4.9447      0    0.4718    4.7183    0.0148      0    0.0119    0.0298       0
   shift  FF        5.1288      0    0.6339    4.8246   -0.0063      2    0.0024    0.0088       0
   mbist  SS        0.0008      0    0.0015    0.0056    0.0125      0    0.0119    0.0298       0
   mbist  FF        0.1278      0    0.1282    0.1632    0.0024      0    0.0024    0.0088       0
   FLAT TIMING FAIL: 1 of 6 sessions, slack in ns

Every session checked its 280 sample nets without a difference. The ECO
closed the ingress misses in flat timing as in the top's own run (setup
+0.8 ps flat against +1.5 ps, hold +2.4 ps in both). The two shift-mode scan
inputs into slice 5 described below still miss, by 6.3 and 3.9 ps, since
the ECO worked from the top's own slack, which reads them through the
slice's view.

Top of the abac8d2 build, before its hold ECO
---------------------------------------------

Run with db8688c on the top's full sign-off run before its ECO (a copy in
``build/signoff_pre_eco/gse``) and the slice's sign-off run
(``build/signoff/gse_slice``), ``MEASURE_THREADS=3``, 16 minutes:

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS       -0.0013      3   -0.0011    0.0029    0.0228      0    0.0192    0.0298       0
   func   FF        0.1284      0    0.1288    0.1632   -0.0020     15   -0.0023    0.0088       0
   shift  SS        4.9449      0    0.4718    4.7183    0.0192      0    0.0192    0.0298       0
   shift  FF        5.1291      0    0.6339    4.8246   -0.0077      2   -0.0023    0.0088       0
   mbist  SS       -0.0013      3   -0.0011    0.0056    0.0228      0    0.0192    0.0298       0
   mbist  FF        0.1284      0    0.1288    0.1632   -0.0020     15   -0.0023    0.0088       0
   FLAT TIMING FAIL: 5 of 6 sessions, slack in ns

Every session checked its 280 sample nets against their SPEF without a
difference, and every loaded driver was annotated. Setup at SS and hold at
FF in func and mbist fall on the same ingress endpoints as in the top's own
run, and within 0.3 ps of its figures. Inside the slices no path fails in
any mode.

The two shift misses at FF are top-level paths into slice 5:
``scan_in[10]`` to ``u_accumulate.gen_lane[0].u_lane.hold_sum[15]/SI``
(-7.7 ps) and a second scan input to ``u_input.buffer[99]/SI`` (-5.3 ps).
The top's own run reads the first at the slice's ``scan_in[0]`` pin through
the slice's fast Liberty view as +17.3 ps. The view carries no on-chip
variation (write_timing_model leaves the derates out), while the flat
session derates by 5% the slice's own 178 ps of clock path, from its pin to
the register, and the 68 ps of hold buffers inside the slice, and sees slice
5's clock pin at 46 ps of slew. The view is therefore optimistic for hold at
the slice's inputs, here by 25 ps.
The top's hold repair reads the views, so these two paths need margin at
the top that the views do not show. Not yet acted on.

Top of 860aa62 on the slice of be947bf
--------------------------------------

Run on the recorded sign-off runs of both levels (``build/signoff/gse`` of
``topflow_v6``, ``build/signoff/gse_slice`` of ``flow_v6``), with the default
paths and ``MEASURE_THREADS=4``:

.. code-block:: text

   mode   corner     setup   fail       top     slice      hold   fail       top     slice drivers
   func   SS       -0.0073     13    0.0002    0.0128   -0.0027      1    0.0161    0.0220       0
   func   FF        0.1377      0    0.1342    0.1595   -0.0097    297   -0.0051    0.0095       0
   shift  SS        4.8800      0    0.4687    4.7126   -0.0037      1    0.0161    0.0220       0
   shift  FF        5.1199      0    0.6339    4.8206   -0.0031      6   -0.0051    0.0095       0
   mbist  SS       -0.0073     13    0.0002    0.0128   -0.0027      1    0.0161    0.0220       0
   mbist  FF        0.1377      0    0.1342    0.1595   -0.0097    297   -0.0051    0.0095       0
   FLAT TIMING FAIL: 6 of 6 sessions, slack in ns

Every loaded driver was annotated in every session. Against the run below
the misses fell from -60.0 ps to -9.7 ps of hold and from -7.0 to -7.3 ps of
setup. The flat session counts the port budgets from a mean clock arrival
30 ps (SS) and 5 ps (FF) earlier than the top's own run, since it takes the
slices' registers into the mean: the ``s_axis`` hold at FF (297 endpoints)
and the setup of 13 ``m_axis_tdata`` outputs at SS follow from that and from
the top's own hold miss. The shift misses of 3 to 4 ps end on the scan inputs of
spine registers (``g_row[1].u_drain_spine.merged[0][174]`` at SS); the top's
own run reads its worst shift hold as +16.1 ps at SS. They were not analysed
further.

Earlier run
-----------

Every figure below comes from the top of 4dd0728 on the slice of 7b3fbdd,
read from the sign-off runs of runs/signoff-top.rst: ``build/signoff/gse``
(``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``) and the
slice's run in ``build/signoff/gse_slice``. A later slice run has since
replaced that folder. The slice's netlist and SPEF from that run equal
``6_final.v`` and ``6_final.spef`` in
``build/flow_full/results/asap7/gse_slice/base`` (the SPEF apart from its
date line), and the top's equal those in
``build/topflow_full/results/asap7/gse/base``. The run used the flow's SS
and FF Liberty lists and the default paths, with ``MEASURE_DIR`` set to a
scratch folder and ``MEASURE_THREADS=4`` (four sessions at once, one thread
each).

Session
-------

Each session, in order:

#. reads the Liberty files, with the sequential ones through a run-time copy
   (see Clock gates in shift mode),
#. reads and links both netlists,
#. reads the top's constraints as the top's own run read them
   (``timing/MODE/CORNER/effective.sdc`` of its sign-off run) for the
   register that its port budgets count from,
#. sources ``constraints/gse/MODE.sdc`` and sets the slice's memory derate,
#. reads the top's SPEF once and the slice's SPEF once for every copy, and
   checks 40 numbered nets of each file against it (see Double reads below),
#. disables the scan-flop check on the input that case analysis deselects,
#. counts the drivers without parasitics,
#. reports, for each path group and for setup and hold, the worst path
   (``MODE_CORNER_setup.rpt``, ``MODE_CORNER_hold.rpt``) and every failing
   endpoint (``MODE_CORNER_failing.tsv``).

The table at the end prints one PASS or FAIL line for each session and an
overall ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``. A session fails on a
negative slack in any group, or on any loaded driver without parasitics. A
missing input, a crash, a result file without its end marker, or a line the
table cannot parse also fails it.

Results
-------

Slack in ps. The failing columns count endpoints with negative slack. The
drivers column counts drivers on a net without parasitics.

====== ====== ========= ======= ========= ======= ======= =======
Mode   Corner Setup     Failing Hold      Failing Drivers Verdict
====== ====== ========= ======= ========= ======= ======= =======
func   SS     -7.0      18      -60.0     525     0       FAIL
func   FF     +85.1     0       -50.7     526     0       FAIL
shift  SS     +4801.2   0       +11.7     0       0       PASS
shift  FF     +4946.2   0       -0.5      1       0       FAIL
mbist  SS     -7.0      12      -60.0     525     0       FAIL
mbist  FF     +85.1     0       -50.7     526     0       FAIL
====== ====== ========= ======= ========= ======= ======= =======

The run's verdict is ``FLAT TIMING FAIL: 5 of 6 sessions``. Six sessions
took 12 minutes 19 seconds of wall time, about 6 minutes each with one
thread. The misses, from the table and ``*_failing.tsv``:

- Hold on the ingress inputs, ``s_axis_tdata[469]`` to
  ``u_ingress.entry[469]`` and 524 more. The top's own run reads -22.1 ps
  (SS) and -36.3 ps (FF) there. The difference, 37.9 ps and 14.4 ps, is the
  shift of the budget reference (see Port budgets).
- Setup at SS in func and mbist, worst on ``scan_out[9]`` (-7.0 ps), then
  ``m_axis_tdata[56]`` (-4.7 ps) and ``u_egress.primary[211]`` (-4.2 ps,
  equal to the top's own worst). In func, six more endpoints are
  the copies of ``g_slice[N].u_slice/u_sb2.u_macro/wd_in[50]`` at -1.6 ps.
  The slice's own run reads -24.1 ps on those inputs of ``u_sb2``. The
  collar drives the macros in mbist, so that mode has 12 failing endpoints.
- Hold at FF in func and mbist on ``g_row[0].u_drain_spine.merged[0][293]``
  (-4.5 ps), fed from ``g_slice[2].u_slice/u_drain.dr_data[112]``, a
  slice-to-top path.
- Hold at FF in shift on ``g_slice[5].u_slice/u_input.record_hold[26]/SI``
  (-0.5 ps), from ``u_weight.part_low[150]`` behind the clock gate
  ``u_splat_gate``. The first run did not time this path (see Clock gates
  in shift mode).

Against the first run
---------------------

The first run (checks/flat_timing.tcl of 848e881, reports in
``build/checks/flat``) read the same data with the same constraints.

======================== ================================ ================================
Item                     First run                        This run
======================== ================================ ================================
func SS setup            -59.9 ps, ``scan_in`` to SI      -7.0 ps, ``scan_out[9]``
func SS hold             -60.0 ps                         -60.0 ps, 525 endpoints
func FF hold             -50.7 ps                         -50.7 ps, 526 endpoints
shift FF hold            -4.5 ps on a D pin               -0.5 ps on an SI pin, 1 endpoint
gated registers, shift   untimed                          timed
drivers without RC       3,905 a session, reported only   0 on a net (3,905 on none)
reports                  20 paths a group                 worst path a group, every failing endpoint
memory derate            5%, the top's                    10%, the slice's
======================== ================================ ================================

Scan inputs in func
~~~~~~~~~~~~~~~~~~~

The -59.9 ps setup ran from ``scan_in[1]`` to
``g_slice[0].u_slice/u_sampler.step_down[56]/SI`` in func, where case
analysis holds ``scan_en`` at 0. The ASAP7 scan flop's Liberty gives the SI
and D checks twice, once under a condition on SE and once without one. Case
analysis disables only the conditional checks, so OpenSTA still checks SI
with SE at 0. Both levels' own sign-off runs do the same. The slice reads
+67.3 ps on this path in func at SS, and the top reads +21.1 ps at the
slice's pin through the slice's view. In the flat session the path takes
475 ps from the top's buffer ``wire28859`` to the SI pin, of which 353 ps
are the top's wire into the slice and the first of the slice's three hold
buffers.

Each session now disables the check of the multiplexer input that the
mode's case analysis deselects. That is SI on all 53,180 scan flops in func
and mbist, and D on all 53,180 in shift. A flop whose SE is not held keeps
both checks, and the log reports how many there are (none in this run).

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3,905 drivers were the outputs of the clock tree's dummy loads
(``clkload*``), 695 at the top and 535 in each copy, which drive no net.
They are now counted apart, and any other driver without parasitics fails
the session. The total wire capacitance on one boundary net agrees with the
sum of the levels' files: the net from ``wire28859`` into
``g_slice[0].u_slice/scan_in[1]`` carries 43.0 fF in the top's SPEF and
4.2 fF in the slice's, and the first run's report shows 47.7 fF on it,
pin capacitance included.

The SPEF files are read again after the constraints, because the port
budgets ask for clock arrivals before ``set_load`` reaches the output nets.
A first attempt read only the top's file again. That left 3,277 drivers
partially annotated, which were the nets that cross into a slice, so both
levels' files are now read again. In func at SS the second reading changed
none of the failing setup endpoints' slack.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift, ``test_mode`` holds the SE pin of every ICG at 1, and OpenSTA then
passes no rising edge through the gate. The first run therefore left every
register behind a clock gate untimed in shift (``No paths found`` to
``g_slice[0].u_slice/u_input.buffer[0]``). The session now reads a run-time
copy of each sequential Liberty in which the condition
``(ENA) + (!ENA * SE)`` on the ICG's falling clock arc is removed. With the
copy, a shift session at FF times 59,659 endpoints, against 23,297 with the
flow's files and every other setting alike. Func and mbist hold SE at 0,
where the condition did not stop the clock.

Memory derate
~~~~~~~~~~~~~

The memory macros have a typical view only. The slice's constraints derate
them by 10%, and the top's constraints see no macro. The session sets the
slice's derate on the three macro cells.

Port budgets
------------

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival clk``). In a flat session that mean includes every
slice register, so it falls earlier than the top's own run takes it:

====== ============ ================ ==========
Corner Flat (ns)    Top's run (ns)   Shift (ps)
====== ============ ================ ==========
SS     0.7169       0.7531           -36.2
FF     0.4695       0.4838           -14.3
====== ============ ================ ==========

The register chosen as reference at SS is
``g_slice[0].u_slice/u_weight.gen_part[1].gen_channel[0].pixel[4]``, inside a
slice. An earlier reference moves the inputs earlier and the required time
at the outputs earlier. The ingress hold therefore reads worse by the
shift (37.9 ps at SS, 14.4 ps at FF), and so do the output setups on
``scan_out`` and ``m_axis_tdata``. Paths between registers, such as
``u_egress.primary[211]``, read the same as in the top's run. The port
figures in the table count from this earlier reference. The top's own run,
whose reference is the budgets' own, stays the measure for the ports.

Double reads of the slice parasitics
------------------------------------

Up to 52e3b38 the session read every SPEF file once before the constraints
and once after them, so that set_load would reach the output nets. On the
top of the abac8d2 build it then read func SS setup as -225.7 ps on 6,741
slice endpoints, with 27.2 fF on the output of ``_82829_`` in slice 0, where
the slice's own run holds 13.4 fF of wire. Small OpenSTA sessions of the
two netlists with nothing but a clock (/tmp, not kept) gave:

.. code-block:: text

   reads of the slice's SPEF, each copy by read_spef -path      cap at _82829_/Y   wire cap of its net
   once                                                          13.76 fF           13.41 fF
   twice, nothing timed between                                  27.18 fF           26.83 fF
   twice, top's SPEF left out                                    27.18 fF           26.83 fF
   slice alone, plain read_spef twice                            13.76 fF           13.41 fF

A second ``read_spef -path`` of the same file adds each net's capacitance to
what the first read gave. The hand sessions of the last record had timed
paths between the two reads, which fixes each net's reduced model before the
second read, so they read 13.8 fF; the script, whose budgets now come from
the top's run, asked for no arrival between its reads.

The session now reads each file once, after the constraints (set_load is in
them), and then checks 40 numbered nets (``_123_``, which never reach a
port) of each file, spread over it: the wire capacitance that the session
holds for each net, in every slice copy, must equal the total that the
file's ``*D_NET`` line gives, within 0.1%. The table fails a session whose
sample differs or is missing. Run on the same inputs:

.. code-block:: text

   flat func SS: 280 sample nets checked against their SPEF, 0 differ
   flat func SS: setup clk worst -0.0013 ns at u_ingress.entry[47]$_DFF_P_/D, 3 failing endpoints
   flat func SS: hold clk worst 0.0228 ns at u_ingress.entry[522]$_DFF_P_/D, 0 failing endpoints

which agrees with the top's own run of that build (setup -1.1 ps on two
ingress endpoints). A copy of the script that read the slice's file twice,
as before, failed the sample check:

.. code-block:: text

   flat func SS: 280 sample nets checked against their SPEF, 240 differ
   flat func SS: sample g_slice[0].u_slice/_00000_: 0.9092 fF held, 0.4546 fF in SS.spef

Failing on a bad input
----------------------

``make check-flat-faults`` runs a func SS session on three damaged slice
parasitics. They are a copy with every capacitance a hundred times its
size (tests/cases/measure_spef_damage.sh), a copy cut after half its nets
at the end of a net, so that it still reads without an error
(tests/cases/measure_spef_truncate.sh), and no file at all. Each must fail
with its own message. ``make check-measure-faults`` runs it too. It was run
with the top's and the slice's files named directly from
``build/topflow_full`` and ``build/flow_full`` (``FLAT_TOP_NETLIST``,
``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF_DIR``, ``FLAT_SLICE_SPEF_DIR``), took
10 minutes 21 seconds, and printed, with the make lines left out::

    func   SS      -61.7067  46640   -0.0042         -   -3.1317   3343   -0.0221         -       0
    FLAT FAIL func SS: setup clk -61.7067 ns at g_slice[0].u_slice/u_nb2.u_macro/wmask_in[0], 46640 failing endpoints
    FLAT FAIL func SS: hold clk -3.1317 ns at g_slice[5].u_slice/u_bist.addr_q[5]$_SDFF_PN0_/D, 3343 failing endpoints
    FLAT TIMING FAIL: 1 of 1 sessions, slack in ns

    func   SS       -0.0572    213   -0.0042         -   -0.1237    782   -0.0221         -  180906
    FLAT FAIL func SS: 180906 drivers without parasitics, 2059 partially annotated
    FLAT FAIL func SS: setup clk -0.0572 ns at m_axis_tdata[56], 213 failing endpoints
    FLAT FAIL func SS: hold clk -0.1237 ns at g_row[0].u_drain_spine.merged[0][306]$_DFF_P_/D, 782 failing endpoints
    FLAT TIMING FAIL: 1 of 1 sessions, slack in ns

    FLAT FAIL func SS: missing or empty input .../faults/missing/SS.spef
    func   SS             -      -   -0.0042         -         -      -   -0.0221         -       -
    FLAT FAIL func SS: no result, see func_SS.log
    FLAT TIMING FAIL: 1 of 1 sessions, slack in ns

    flat timing fails on bad inputs as it should

The slice's columns are empty there because the slice's sign-off report had
been replaced by then. The half SPEF leaves 180,906 loaded drivers without
parasitics in the six copies, and the session fails on them even where the
slack alone would not show it.

Not checked
-----------

- TT was not run. Sign-off judges setup at SS and hold at SS and FF.
- The SS and FF SPEF files are the same extraction, since ASAP7 has one set
  of rules, and only the Liberty differs between the corners.
- Macro timing rests on the typical-only memory views with 10% derate, so
  paths through the macros are estimates.
- Recovery, removal and clock-gating checks are enabled, but no path group
  of theirs had a path in this run. Pulse width and slew limits are left to
  each level's sign-off.
