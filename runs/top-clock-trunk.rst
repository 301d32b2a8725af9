Hold endpoints of the top and the clock trunk
=============================================

Where the hold time goes
------------------------

A clean build of 16214de (``/var/cache/base``, 11 threads, ``make
build/stamps/top-flow``) ran the slice and the top through detailed routing,
with the same placement, tree and repairs as the build of 05b53a4: the tree
step found 4,327 endpoints under its 10 ps margin and added 13,908 hold
buffers, and global routing added 586. A timing-only sign-off of the routed
top before any ECO (``signoff run signoff/gse.toml --only timing``) gave the
figures of that build again::

   FAIL  slack        40 of 45 items passed, 210 s
         fail setup/func/SS: -0.005449 ns (at least 0), g_row[0].u_drain_spine.merged[0][259]$_DFF_P_/QN to g_row[0].u_normalizer.g_pixel[0].u_pixel.u_reciprocal.offset[6]$_DFF_P_/D; 12 of 22246 endpoints miss, by 0.02779 ns in all
         fail hold/func/FF: -0.004742 ns (at least 0), s_axis_tdata[258] to u_ingress.entry[258]$_DFF_P_/D; 72 of 22241 endpoints miss, by 0.07884 ns in all

``make top-hold-classes`` (flow/scripts/hold_classes.tcl and
hold_classes.py) read that layout with sign-off's SS and FF parasitics and
func constraints, one corner a session, and sorted the hold endpoints into
classes. For each class it gives the endpoints, those under the 10 ps
repair margin, the repair buffers on the worst hold paths of its endpoints,
and, over the paths within 60 ps of failing, the mean launch and capture
clock arrivals with their derates, the on-chip variation left after the
reconvergence credit, the uncertainty, the cells' own hold time and the
buffers on each path. At FF:

.. code-block:: text

   class                              endp  <marg   bufs  paths  launch capture  common    ocv   unc  hold on path   worst
   s_axis into entry                   524    518   1968    524   398.5   448.7     0.0   42.3   8.0   4.8    3.76   -12.2
   skid                               1050     10   1010    949   387.0   433.9   355.1    5.5   8.0   5.0    1.54     6.3
   ingress, other                     3028     13   3493   2420   396.5   459.0   383.2    4.4   8.0   5.2    1.54     3.0
   slice outputs into drain spine      423      6    903    423   238.9   464.0    57.7   28.9   8.0   4.8    2.13     8.0
   drain spine, other                 1093      5    263    922   416.0   469.5   486.6   -4.4   8.0   5.2    0.30    -9.8
   normalizers                        6760     81   1627   5498   415.4   469.6   476.8   -3.5   8.0   5.3    0.35     1.4
   egress primary                      522      4     23    521   413.8   468.4   447.2   -0.6   8.0   4.8    0.04     9.6
   slice inputs                       3354      0      6     48   399.3   289.3    50.5   29.7   8.0 113.6    0.17    24.3
   rest                               5774     39    357   3928   368.8   416.8   382.6    1.0   8.0   4.7    0.10     4.3
   all                               22528    676  14490  15233
   repair buffers on no listed path: 4840

The ``common`` column divides the reconvergence credit by the derate
difference and so also counts the difference of early and late slews; it
reads high and is only a guide. The ``ocv`` column is the part of the
capture's lateness over the launch that the derates make, less that credit.
The ``launch`` of a slice output is the slice's clock pin, because the
slice's own tree lies inside the view's arc, which carries the early derate
of 0.88.

Three things stand out:

- The ``s_axis`` inputs into the entry registers take 1,968 buffers, 3.8 on
  each input. Their input delay counts from a register's clock pin, so the
  timer gives them no reconvergence credit at all, and the derates alone ask
  for 0.1 times the insertion delay (42.3 ps at FF on 449 ps). Only a shorter
  insertion delay helps them.
- The slice outputs take 903 buffers, 2.1 a path. Launch and capture part at
  the clock root: the slice pins are on the tree builder's macro tree, 57.7
  ps of credit against about 400 ps of capture delay at FF.
- The ingress, the drain spine and the normalizers take 5,383 buffers, and
  4,840 more lie on no path within 60 ps of failing. These registers share
  the long delay chain at the root of the register tree and most of the tree
  below it, yet on the ingress paths the capture comes 62.5 ps after the
  launch at FF, of which the derates make about 43 ps and the credit takes
  back 38 ps, so about 20 ps is skew between branches of the tree.

Repair margin
~~~~~~~~~~~~~

The same routed database was also timed at FF with placement parasitics
(``HOLD_SPEF`` empty), which are what the tree step's repair sees. For the
11,037 endpoints within 30 ps of failing at sign-off, the estimate less
sign-off's slack was 0.27 ps at the median, 2.71 ps at the 90th percentile,
9.14 ps at the 99th and 20.6 ps at the 99.9th (41.97 ps at most). Flat
timing of the build of 05b53a4 read the slice edges the same as the top's
sign-off through the views (runs/flat-timing.rst), so the views need no
margin of their own. A repair margin of 10 ps therefore leaves about 1% of
the endpoints near failing to the routed repair and the ECO, which is why
the flow keeps it.

The trunk at the tree step
--------------------------

Each trial below ran the top's tree step (``do-cts``, 3 to 6 threads) on the
placement of the 16214de build with the work tree's scripts
(flow/scripts/cts_trunk.tcl, cts_trunk_balance.tcl), and was judged by the
tree step's own hold repair with the 10 ps margin. Arrivals are from a
scratch session on each tree step's database with placement parasitics and
the flow SDC's derates, and are not sign-off's.

============== ======================= ============ ========= ==================== ====================
Tree           Structure               Endpoints    Hold      Block pins, SS / FF  Registers, SS / FF
                                       under margin buffers   (ps)                 mean (ps)
============== ======================= ============ ========= ==================== ====================
16214de        tree builder, macro     4,327        13,908    450.5-540.5 /        820.1 / 468.9
               tree for the slices                            275.0-336.4
A              trunk to three column   2,369        5,081     318.4-320.4 /        614.6 / 364.1
               taps, middle tap padded                        190.9-214.0
B              as A, one shared        2,434        5,219     318.6-320.4 /        623.1 / 369.6
               column delay                                   190.9-214.0
C              two half trunks, four   2,195        4,383     323.4-331.9 /        616.6 / 375.1
               taps at equal depth                            219.1-222.2
D              as C, one shared        2,286        4,714     323.6-335.1 /        617.5 / 376.7
               column delay                                   215.9-222.2
============== ======================= ============ ========= ==================== ====================

Trial A chained three trunk buffers from the centre to each outer column and
padded the middle column's tap with four BUFx4 delay buffers to match them
at SS. At FF the middle column's registers then came 54 ps ahead of the east
column's (307 against 361 ps on the failing normalizer and ingress paths),
since a chain of small buffers speeds up more from SS to FF than a trunk of
wire and BUFx16f. Trial C gives every tap the same depth instead, two trunk
buffers from the centre, and balances the register groups at both corners
together, with BUFx2 (SLVT) steps; its slice pins lie within 8.5 ps of each
other at SS and 3.1 ps at FF, against 90 and 61 ps in the tree builder's
tree. A shared column delay (B, D) gave more buffers than one for each tap,
because the taps' trees differ.

The classes of trial C at FF after its repair, on placement parasitics:

.. code-block:: text

   class                              endp  <marg   bufs  paths  launch capture  common    ocv   unc  hold on path   worst
   s_axis into entry                   524     15   2149    524   304.8   341.7     0.0   32.3   8.0   4.8    4.10     9.0
   skid                               1050      3    933   1047   295.2   336.6   335.9   -2.0   8.0   4.9    0.97     8.6
   ingress, other                     3028     47    508   2441   295.9   345.3   361.3   -4.1   8.0   4.7    0.21     7.1
   slice outputs into drain spine      386      0    354    386   155.8   350.9   139.2   11.0   8.0   4.2    0.92    15.6
   drain spine, other                 1130      0     31   1098   306.9   350.5   385.7   -5.7   8.0   4.5    0.03    11.2
   normalizers                        6760      8    336   5493   305.3   348.8   395.6   -6.9   8.0   4.6    0.06     9.3
   egress primary                      522      2     15    521   299.0   343.6   373.7   -5.3   8.0   4.8    0.03     9.4
   slice inputs                       3354      0      0      0     0.0     0.0     0.0    0.0   0.0   0.0    0.00     0.0
   rest                               5774      2     55   3669   283.2   323.6   363.8   -6.1   8.0   4.8    0.03     8.6
   all                               22528     77   4383  15179
   repair buffers on no listed path: 2

The slice outputs need 354 buffers against 903, and the ingress, drain
spine and normalizers 875 against 5,383. The ``s_axis`` inputs are now half
of the whole, 4.1 BUFx2 (RVT) buffers an input, each about 11 ps at FF, and
the skid registers, which capture the entry registers across their two
gated trees, most of the rest.

Hold buffers of the kit
~~~~~~~~~~~~~~~~~~~~~~~

Trial E is trial C with the kit's hold buffers HB1xp67 to HB4xp67 (RVT)
taken off the dont-use list for the repairs after the tree and after global
routing (``HOLD_REPAIR_CELLS``). The repair chose HB4xp67 alone, about 34 ps
at FF against about 13 ps for BUFx2 (RVT), and left 2,025 of them where
trial C left 4,383 BUFx2; its own summary counts them as 8 hold buffers, so
the figures here are counted in the databases. Its repair stopped at
-35.5 ps on ``u_ingress.entry[249]`` (-350 ps in all), where trial C reached
-3.4 ps, because one HB4xp67 more would break the input's setup; global
routing's repair then finished those inputs with BUFx2.

Global routing and its repairs ran on the tree step's databases of C and E
(``do-5_1_grt``, 4 threads each):

.. list-table::
   :header-rows: 1

   * - Tree
     - Overflow
     - Endpoints under margin
     - Hold cells after both repairs
     - Setup and hold after them
     - Instances
   * - 16214de
     - 0
     - 821
     - 14,477 BUFx2 (RVT), 13 SLVT buffers
     - +0.416 / -14.8 ps
     - 72,318
   * - C
     - 0
     - 153
     - 4,534 BUFx2 (RVT)
     - +0.045 / +10.0 ps
     - 62,541
   * - E
     - 0
     - 137
     - 2,025 HB4xp67, 142 BUFx2 (RVT)
     - +0.704 / +10.0 ps
     - 60,172

Setup and hold are the final lines of each build's global-route repairs
(ps, against the 10 ps hold margin), and the cells are counted in each
``5_1_grt.odb``. The flow now carries trial E's trunk and hold buffers.

The detailed route of trial E (``do-5_2_route``, 10 threads) ended with no
violation after seven iterations, in 29 minutes at a peak of 20.3 GB::

   [INFO DRT-0199]   Number of violations = 16707.
   [INFO DRT-0199]   Number of violations = 1869.
   [INFO DRT-0199]   Number of violations = 1017.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 778562 um.

The top of 05b53a4 took eight iterations and 57 minutes at 12 threads
(17,515 violations in the first) and 796,665 um of wire. The HB4xp67 cells
gave the router no trouble.

After the flow's fill and final report (``do-6_report``), a timing-only
sign-off of the routed trunk before any ECO (``signoff run signoff/gse.toml
--only timing -D top=/var/cache/work/trunkE ...``) met setup in every mode
and missed hold on two scan hops and the slew limit on two pins, against
12 setup and 72 hold misses of the 16214de top at the same stage::

   FAIL  electrical   16 of 19 items passed, 98 s
         fail slew/func/SS: 2 pins over; worst place14267/A 0.3272 ns (at most 0.32), _50090_/Y 0.321 ns (at most 0.32)
   FAIL  slack        39 of 45 items passed, 98 s
         fail hold/func/FF: -0.009816 ns (at least 0), u_ingress.stage_data[0][725]$_DFF_P_/QN to u_status_send.data[89]$_SDFFCE_PN0P_/SI; 2 of 22241 endpoints miss, by 0.01404 ns in all
   PASS  clocks       24 of 24 items passed, 570 s
   figures: period_ns=0.8889 setup_slack_ns=0.009986 hold_slack_ns=-0.009816 timed_endpoints=67598 exceptions=15 excepted_endpoints=714 max_delays_ns=0.8889

Its port skew was 20.7 ps at SS (port registers' mean 496.9 ps), 15.9 ps at
TT and 17.8 ps at FF, against 40.1 ps at SS in the build of 05b53a4 (mean
register 694.7 ps), and no register clock pin was over 60 ps of slew (31.8
ps at most at TT). The ECO, the full sign-off, flat timing and the power of
the sustained run have not been run on the trunk.

The trunk in the build of 9a4148b, and clock gates at their registers
----------------------------------------------------------------------

The build of 9a4148b (runs/release.rst) placed the top afresh and built the
trunk on it. Its tree step (``4_1_cts.log``) put the ingress entry and skid
gates (``u_ingress.u_entry_gate.u_icg``, ``u_skid_gate.u_icg``) on tap 1,
since global placement had left them at x 225 um, between the ingress
control logic and the middle column, while their 525 and 524 registers
stood by the west pins (``port_registers.tcl`` moves port registers there).
The tree below each gate then ran 200 um west, and the balance held tap 1's
other registers to it::

   [INFO FLW-1017] trunk balance: clkregs_1, 373 registers from 490.9 to 724.4 ps at the slow corner (latest 726.0), 311.8 to 434.7 ps at the fast one (459.3), 15 delay buffers
   [INFO FLW-1017] trunk balance: u_ingress.u_entry_gate.u_icg, 566 registers from 675.0 to 724.2 ps at the slow corner (latest 726.0), 426.1 to 451.2 ps at the fast one (459.3), 3 delay buffers
   [INFO FLW-1018] trunk balance: column delay 1, 0 buffers; spine registers 118.6 ps after the blocks' at the slow corner, 55.9 ps at the fast one
   [INFO FLW-1019] trunk balance, slow: block pins 323.4 to 332.8 ps, 10005 spine registers 570.6 to 767.6 ps, mean 634.9

The ingress registers so came about 100 ps after the register that the port
budgets count from. Global route's repairs ended at -122.1 ps of setup on
``s_axis_tready`` (its register clocked at 676.7 ps at SS against the
reference's 577.4 ps, and 224 um from its west pin) and -21.4 ps of hold
on ``u_ingress.entry[31]``, with 3,046 hold cells (1,864 HB4xp67 and 1,182
BUFx2, counted in ``5_1_grt.odb``) in 60,967 instances. The timing-only
sign-off of the routed top before its ECO (``build/signoff_eco/gse``)
failed clocks, slack and electrical::

   clocks port_skew/func/SS/clk | 0.10146 ns (at most 0.044445), u_ingress.s_axis_tready$_SDFF_PN0_/CLK at 0.6139, mean 0.5124; 398 of 1053 port registers over
   slack output_setup/func/SS | -0.11287 ns (at least 0), u_ingress.s_axis_tready$_SDFF_PN0_/QN to s_axis_tready; 1 of 287 endpoints miss
   slack setup/func/SS | -0.005307 ns (at least 0), s_axis_tdata[63] to u_ingress.entry[63]$_DFF_P_/D; 5 of 22246 endpoints miss
   slack hold/func/FF | -0.030025 ns (at least 0), s_axis_tdata[500] to u_ingress.entry[500]$_DFF_P_/D; 515 of 22239 endpoints miss
   electrical slew/func/SS | 4 pins over; worst _49814_/Y 0.3541 ns (at most 0.32)

Trial E, on the placement of 16214de, had had these gates on tap 0; a gate's
tap followed only where the placer happened to leave it. The trunk script
now moves every clock gate to the centre of the clock pins that it drives
before it sorts gates into taps (``cts_trunk.tcl``, FLW-1009), so that the
tree below a gate is short and the gate joins the tap of its registers. On
the same placement of 9a4148b (``do-cts`` and ``do-5_1_grt`` at 3 threads,
``/var/cache/t1``), the two ingress gates moved 205 and 187 um and the
egress gates 29 to 38 um, and::

   [INFO FLW-1013] clock trunk: tap 0 at x 93.52 um, 2 block pins, 521 registers, 2 clock gates
   [INFO FLW-1017] trunk balance: u_ingress.u_entry_gate.u_icg, 566 registers from 557.9 to 607.2 ps at the slow corner (latest 606.6), 344.5 to 369.6 ps at the fast one (375.9), 3 delay buffers
   [INFO FLW-1018] trunk balance: column delay 1, 10 buffers; spine registers 21.9 ps after the blocks' at the slow corner, -15.7 ps at the fast one
   [INFO FLW-1019] trunk balance, slow: block pins 324.3 to 331.9 ps, 10005 spine registers 530.8 to 650.6 ps, mean 618.0

.. list-table:: Global route of the top of 9a4148b, as built and with the gates moved
   :header-rows: 1

   * - Tree
     - Hold cells after both repairs
     - Setup and hold after them
     - Instances
   * - as built (9a4148b)
     - 3,046 (1,864 HB4xp67, 1,182 BUFx2)
     - -122.1 ps (``s_axis_tready``) / -21.4 ps
     - 60,967
   * - gates at their registers
     - 2,824 (1,892 HB4xp67, 932 BUFx2)
     - -48.1 ps (``s_axis_tready``) / -1.8 ps
     - 60,745

The ready register is now clocked at 578.6 ps against the reference's
550.9 ps, and its path to the pin takes about 300 ps on global-route
parasitics, because the register stands 224 um from its pin: it also feeds
the ingress's own control, so ``port_registers.tcl``, which moves only a
register whose one load is the port, leaves it where the placer put it.
That miss is open; the interface's ingress budget counts on a ready
register beside the west pins (timing constraints document, Ingress).

The tree with the gates moved was then routed on the same placement
(``do-5_2_route`` to ``do-6_report``, 12 threads beside a CI run): seven
iterations (16,850, 2,110, 1,364, 20, 2, 2, 0) in 47 minutes. A timing-only
sign-off of it before any ECO (``signoff run signoff/gse.toml --only timing
-D top=/var/cache/t1/src/build/topflow ...``)::

   FAIL  electrical   16 of 19 items passed, 182 s
         fail slew/func/SS: 2 pins over; worst _49776_/Y 0.3436 ns (at most 0.32), _50110_/Y 0.3415 ns (at most 0.32)
   FAIL  slack        38 of 45 items passed, 184 s
         fail setup/func/SS: -0.014983 ns (at least 0), s_axis_tdata[121] to u_ingress.entry[121]$_DFF_P_/D; 117 of 22246 endpoints miss, by 0.4863 ns in all
         fail output_setup/func/SS: -0.012904 ns (at least 0), u_ingress.s_axis_tready$_SDFF_PN0_/QN to s_axis_tready; 1 of 287 endpoints miss, by 0.0129 ns in all
         fail hold/func/FF: -0.00233 ns (at least 0), u_ingress.back[1][70]$_DFF_P_/QN to u_ingress.back[0][70]$_DFF_P_/D; 3 of 22239 endpoints miss, by 0.003908 ns in all
   PASS  clocks       24 of 24 items passed, 1132 s
   figures: period_ns=0.8889 setup_slack_ns=-0.014983 hold_slack_ns=-0.00233 timed_endpoints=77068 exceptions=16 excepted_endpoints=29124 max_delays_ns=10.889

Port skew is 29.7 ps at SS (port registers' mean 500.6 ps), 25.0 ps at TT
and 22.1 ps at FF, against 101.5, 77.8 and 64.3 ps as built, and no
register clock pin is over 27.0 ps of slew at TT. Shift and mbist give the
same misses. The setup misses are ``s_axis`` inputs that carry hold cells
and the ready register's long output path; they and the three hold and two
slew misses are left to the ECO, which has not run on this tree.

The ready register beside its pin
---------------------------------

The routed trunk with the gates moved (``/var/cache/t1``) went through the
top's ECO in the build of 9450b97 (runs/release.rst). The first round's
timing-only sign-off left one miss: ``s_axis_tready``, -12.9 ps of output
setup at SS in func and mbist, unchanged by the ECO, whose setup swaps work
on register endpoints and leave ports alone. Every ``s_axis`` input met
setup (+0.4 ps) and hold (+2.1 ps), and no pin was over the slew limit.

12c9e44 moves the ready register, with the inverter and the three repair
buffers between it and the port, beside its west pin after global placement
(``flow/scripts/port_registers_shared.tcl``, named by
``PORT_REGISTERS_SHARED`` in the top's configuration), although it also
enables the ingress entry and skid gates and feeds the occupancy logic. The
timing constraints document (Ingress) asks for ready straight from a
register beside the west pins, and with the gates now at their registers by
those pins, most of its other loads are there too. Global placement is the
same as in the build of 9a4148b up to the hook (HPWL 689,374,236 at the
last iteration in both, 22 single-load port chains moved); the hook then
reported::

   [INFO FLW-1022] shared port register u_ingress.s_axis_tready$_SDFF_PN0_ of s_axis_tready, 223.0 um from its pin, 5 cells moved beside it

In the build of 12c9e44 (12 threads), global route ended with no overflow
and, after its repairs (``reports/.../5_global_route.rpt``):

.. list-table:: Global route of the top with the gates at their registers, before and after the ready register's move
   :header-rows: 1

   * - Placement
     - Hold cells after both repairs
     - Setup (worst, total) and hold after them
     - Instances
   * - 9a4148b (ready at x 224.0 um)
     - 2,824 (1,892 HB4xp67, 932 BUFx2)
     - -48.06 ps (``s_axis_tready``), -72.60 ps / -1.76 ps
     - 60,745
   * - 12c9e44 (ready at x 7.1 um)
     - 2,281 (1,716 HB4xp67, 565 BUFx2)
     - -1.51 ps (``s_axis_tdata[486]``), -2.49 ps / -1.24 ps
     - 60,225

Five endpoints miss setup and six hold on global-route parasitics, and two
pins are over the slew limit; the detailed route and the ECO follow in the
same build.
