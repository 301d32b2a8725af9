Slice closure
=============

Sign-off of the slice of 6b168c3 failed on setup alone, with hold at +1.4
ps, and its two unread inputs stood under ``[[allow]]``:

.. code-block:: text

   FAIL  slack
           fail setup/func/SS: -0.0217 ns, u_input.buffer_read_ptr[16]$_SDFFE_PN0P_/QN
           to u_sb2.u_macro/wd_in[56]; 9 of 15607 endpoints miss, by 0.0976 ns in all

Write data of the source banks
------------------------------

The failing paths ran from a copy of the beat buffer's read pointer through
the head beat's ``last`` flag, ``cons_bad_end``, ``work`` and ``window_go``
into the select of the write-data multiplexer, whose 64 bits per bank then
fanned out (``place5391``, 38 loads) ahead of the memories' hold buffers. A
sample tile writes only window words and a splat tile only fifo words, so
the select is now the registered tile kind ``cons_splat`` (commit 082a479,
with an assertion that every write's source agrees with it). The data path
left is the read pointer's copy into the head multiplexer, 0.84 ns of which
about 0.16 ns are the hold buffers that the memory pins need.

Hold was repaired to 12 ps instead of 8 ps in the same run, since sign-off
had read 1.4 ps after a repair to 8 ps and flat timing reads slice-internal
hold 4 to 6 ps worse than the slice alone.

``slice_id`` had no function and is gone from the slice. ``test_mode`` now
disables every macro in scan test, so that shift and capture neither write
nor read them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold (worst corner)
     - Other misses
   * - 6b168c3 (``build/signoff/gse_slice`` of that run)
     - -21.7 ps, 9 endpoints, -97.6 ps in all
     - +1.4 ps (FF)
     - none
   * - 082a479 (``flow_v4``, ``--only slack,clocks,electrical``)
     - -2.0 ps, 1 endpoint (``wd_in[9]`` from ``buffer_read_ptr[8]``)
     - +9.5 ps
     - 1 pin over the slew limit at FF in mbist (0.326 ns)
   * - 082a479 after ``make slice-eco`` (threshold-voltage swaps only, in
       the ECO's own session on sign-off's parasitics)
     - +5.3 ps (one cell swapped)
     - +9.5 ps
     - not signed off; the run was a test of the ECO stage
   * - 0c91d8e, slice grid with M6 at 1.35 um (``flow_v5``, full sign-off)
     - +7.1 ps
     - +8.5 ps (FF)
     - slew over 0.32 ns on 29 pins at SS, 35 at FF, worst 0.371 ns, nearly
       all on ``net5761`` (``place5762``, BUFx10, 71 loads)

The last run passed every other check, with IR drop 0.511% against the
slice's 0.6% share (0.573% before the denser M6) and 100.2 mW. Three
attempts at its slew followed, each a scripted ECO on the routed database
against sign-off's parasitics (``make slice-eco``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Sign-off slew (SS, FF)
     - Sign-off timing
   * - 1, no rerouting
     - ``place5762`` and ``u_weight.column_side[24]`` swapped to SLVT
     - not signed off: the ECO session itself read 0.369 ns on the net,
       since its slew is the wire's
     - -
   * - 2, ``ECO_ROUTE=1``, slew margin 10%
     - 3 buffers, every signal net routed again
     - 2 pins (0.379 ns on ``u_weight.tap_weight[40]`` SI), 15 pins
       (0.323 ns)
     - met (setup and hold)
   * - 3, ``ECO_ROUTE=1`` on attempt 2, slew margin 30%
     - 50 buffers in 42 nets (48 nets over the margin in the session),
       every signal net routed again
     - 5 pins (0.384 ns on ``u_drain.dr_data[40]`` D), FF not over
     - hold -11.6 ps at FF on ``u_ab3`` write data, one endpoint

Sign-off of the kept layout (attempt 2, full run):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  record       20 of 22 items passed
           fail setup_slack_ns: 0.004529, recorded as -0.021747 (within 0.0178)
           fail wire_length_um: 3.1019e+05, recorded as 2.9755e+05 (within 5.95e+03)
   SIGNOFF FAIL gse_slice (not signed off): 27 passed; failed: record; open: electrical

Setup +4.5 ps, hold +8.5 ps, IR 0.511%, port skew 16.0 ps, 100.2 mW, 7,562
um2 of cells. The record check compares with runs/signoff.csv, which held
the figures of 6b168c3. The run with ``--record`` that followed took this
layout's figures into runs/signoff.csv and ended SIGNOFF OPEN: 27 checks
passed, and only electrical (slew) fails, under its pending row.

Each full reroute moves other nets, and the session's estimate of a rerouted
net does not hold once it is routed. Attempt 2 is kept as the slice's layout
(``6_1_fill_eco1.odb`` restored as the fill stage's database). The cause is
in the flow: the slice's repairs keep no slew margin, so nets end at the
limit on placement estimates and over it once routed. The top now keeps 20%
(``SLEW_MARGIN``, ``CAP_MARGIN``) and buffers long nets from the slew limit;
the slice needs the same in its next build, which is not yet run.

Slew margin in the flow
-----------------------

The slice of be947bf keeps 20% of the slew and capacitance limits in hand in
every repair (``SLEW_MARGIN``, ``CAP_MARGIN``). It was built from the global
placement of the 0c91d8e build, whose inputs it shares (build folder
``flow_v6``), and routed without an ECO. Its full sign-off run with
``--record`` ended:

.. code-block:: text

   PASS  electrical   slew/func/SS 0 pins over; worst _61223_/A1 0.2805 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
   PASS  ir           drop/VDD 0.51129 % (at most 0.6), 3.58 mV at u_nb1.u_macro
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first run of the layout failed only because the ``gse_slice:electrical``
pending row had nothing under it; the row was removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0c91d8e, first ECO kept
     - be947bf (flow_v6)
   * - Setup, worst (SS)
     - +4.5 ps
     - +12.8 ps
   * - Hold, worst (FF)
     - +8.5 ps
     - +9.5 ps
   * - Slew, worst (SS / FF)
     - 0.379 ns, 2 pins / 15 pins over
     - 0.281 ns / 0.292 ns, none over
   * - IR drop, VDD
     - 0.511%
     - 0.511%
   * - Port skew (SS)
     - 16.0 ps
     - 18.6 ps
   * - Cell area
     - 7,562 um2
     - 7,542 um2
   * - Power (TT, workload)
     - 100.2 mW
     - 100.3 mW

This layout is the slice of record (runs/gse_slice_final.png), and the top
is rebuilt on its views.

Frozen outline
--------------

The slice's config names the frozen die (176.219 x 118.977 um) and core
from 1df71c3 on. Its first build on that outline, with the far clock-pin
fix of 4d0512b, ended the flow at -15.79 ps of setup (``flow_v7`` of the
last cache, and again in the build of abac8d2 below, to the same figure).
A timing-only sign-off run gave the same miss on 7 endpoints:

.. code-block:: text

   fail setup/func/SS: -0.015785 ns (at least 0), u_input.cons_phase[0]$_SDFFE_PP0P_/QN to u_sb3.u_macro/wd_in[7]; 7 of 15607 endpoints miss, by 0.06887 ns in all

The path leaves ``u_input.cons_phase[0]`` through an AND2x6 with 47 loads
and a BUFx10 with 74, then an AO21 chain with six hold buffers (BUFx2 RVT)
for the macro's hold time, into the write data of ``u_sb3``. ``make
slice-eco ECO_ROUTE=0`` swaps cells within their footprint from sign-off's
parasitics. It swapped four cells to SLVT (the register among them) and
read +2.93 ps.

Open nets after the swap ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the build of abac8d2 (``make signoff`` in a clean clone, 10 threads) the
slice's full sign-off after that ECO failed:

.. code-block:: text

   fail opens: 14 of 56277 signal nets open: _01012_ (place6604/A on M1 at 89.721 32.265 um does not reach _44311_/A), net6844 (...) and 9 more
   SIGNOFF FAIL gse_slice (not signed off): 24 passed; failed: routing, lvs, parasitics

The 14 nets were exactly the nets of the four swapped cells, and each had
lost its whole wire. The ECO swaps with the incremental global router
started, since the router's callbacks otherwise crash on a swap, and those
callbacks drop the wires of every net on a changed cell. The ECO's log
claimed that no wire changed because it compared only cells and places.
The timing-only run before the ECO had 0 nets without parasitics.

The ECO now makes its swaps again on a second copy of the routed database,
read with ``odb::read_db`` and watched by no tool, and writes that copy. It
stops with FLW-0993 when any net of two pins or more has no wire. On the
database of the broken run it stopped as it should:

.. code-block:: text

   [ERROR FLW-0993] timing ECO: 14 nets without wires: _00119_ _01012_ _06924_ _08249_ net5674 net5133 net6633 clknet_leaf_164_clk_regs _24487_ _24488_

Run on the routed database again (52e3b38, 4 threads, 4.9 minutes with the
final report and GDS), it made the same four swaps and every net kept its
wires. The slice's views were written again from it; the LEF was unchanged
and the Liberty arcs moved by about 0.01 ps. The full sign-off run with
``--record`` (5 threads, 26 minutes) then passed:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS gse_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable there because the clone has no locked
limits beside it; ``signoff lock`` in the project's own tree passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - be947bf (``flow_v6``)
     - abac8d2 build, ECO of 52e3b38
   * - Die
     - 175.949 x 118.797 um
     - 176.219 x 118.977 um (20,966 um2)
   * - Setup, worst (SS)
     - +12.8 ps
     - +2.9 ps
   * - Hold, worst (FF)
     - +9.5 ps
     - +8.8 ps
   * - Slew, worst (SS)
     - 0.281 ns
     - 0.256 ns
   * - Port skew (SS)
     - 18.6 ps
     - 19.8 ps
   * - IR drop, VDD / VSS
     - 0.511%
     - 0.511% / 0.445%
   * - Cell area
     - 7,542 um2
     - 7,625 um2
   * - Power (TT, workload)
     - 100.3 mW
     - 100.4 mW

This layout is the slice of record (runs/gse_slice_final.png).
