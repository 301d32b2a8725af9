Slice placement at 888.9 ps
===========================

Each run takes the slice through synthesis, floorplan, power grid, scan
swap, timing-driven global placement, design repair, detailed placement and
the setup repair of ``flow/scripts/place_repair.tcl``. Timing is at the slow
corner with ideal clocks, 27 ps uncertainty and 5% derates, against the
specification's bound of -44 ps (5% of the period).

First placement
---------------

The first RTL (working tree of 04:43) missed by far::

    detailed place report_wns
    wns max -251.57
    tns max -53515.59

The worst paths were multiply-add trees of about 30 logic levels in one
stage, for example in the sampler::

    Startpoint: u_sampler.gen_row[1].gen_channel[5].left[1]$_DFF_P_
    Endpoint: u_sampler.gen_column[5].bottom[15]$_DFF_P_
    ... MAJx2 MAJx2 MAJx2 ... XNOR2x2 XNOR2x2 ...
                                 -127.2   slack (VIOLATED)

and the slice's ``rst_n``, which went from the port into several thousand
synchronous resets within the 260 ps that the port budget leaves. After the
flow's setup repair the run stood at -132 ps with 314 failing endpoints.

Fix
---

The RTL was pipelined (commit f5491ed): the sampler's and the blend's
multiply-adds split by the low and high bits of their fraction, the final add
in the next stage; source-bank read data registered before the tap
arithmetic; the splat weight per lane with its factors chosen one stage
earlier; the beat buffer's read pointer copied to cut the fanout of its
545-bit multiplexer. ``rst_n`` is registered once per unit inside the slice.
The accumulate loop was left at one cycle.

Run on commit b6e4a62
---------------------

Run in ``build/flow_head`` with 6 threads, from a clean work area.

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Commit b6e4a62
   * - Synthesised cells
     - 48,362
     - 48,857
   * - Synthesised area with macros (um2)
     - 10,063
     - 10,488
   * - Starting utilisation
     - 54%
     - 53.3%
   * - Core (um)
     - 166.4 x 111.0
     - 171.9 x 114.5
   * - Utilisation after placement
     - 60.3%
     - 56.9%
   * - Setup WNS at SS (ps)
     - -251.6 (-132 after repair)
     - +29.3
   * - Setup TNS at SS (ps)
     - -53,516
     - 0
   * - Global-route overflow
     - not run
     - 0 (20.6% usage)

Worst paths of the final run, all met::

    Startpoint: u_weight.column_factor_y[4]$_DFF_P_
    Endpoint: u_weight.weight[10]$_DFF_P_           29.6   slack (MET)
    Startpoint: u_input.buffer_read_ptr[16]$_SDFFE_PN0P_
    Endpoint: u_sb3.u_macro                         33.5   slack (MET)

Congestion from a global route of the placed database
(``slice-place-congestion.txt``): M2 32.6%, M3 30.4%, M4 18.1%, M5 7.5%,
M6 7.7%, no overflow. The floorplan rules pass on the placed database
(``slice-place-rules.txt``). Pictures: ``gse_slice_floorplan.png`` (with the
grid) and ``gse_slice_place.png`` (cells).

Not run: clock tree, routing, hold repair, IR drop on the real workload. A
grid estimate by the flow's own analysis (uniform activity 0.2 plus the
memory power model, all M6 pins as feed points), on a placement of the
working tree of 07:16, gave 4.46 mV, 0.71%, against
the slice's 0.6% share; it is an estimate and is listed as open.
