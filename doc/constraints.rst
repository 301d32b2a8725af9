Timing constraints
------------------

Each level has its own SDC, in ``constraints/gse`` for the top and
``constraints/gse_slice`` for the slice. One file holds the clocks, one the
drivers and loads of every port, and one more each interface's port delays.
An entry file for each mode sets the periods and the case analysis and sources
the rest. The files are in the kit's units (ps and fF) and can be sourced
again in the same session, as the flow does once the clock tree is built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``clocks.sdc``
     - Clocks, uncertainty, derates
   * - ``boundary.sdc``
     - Driving cells and loads; the mean clock arrival that port delays count
       from
   * - ``ingress.sdc``, ``egress.sdc``, ``ring.sdc`` (top)
     - Ingress, egress and register ring ports
   * - ``ingress.sdc``, ``drain.sdc``, ``control.sdc``, ``bist.sdc`` (slice)
     - Ingress, drain, reset and configuration, memory test ports
   * - ``test.sdc``
     - Scan ports; at the top also ``mbist_done`` and ``mbist_fail``
   * - ``crossings.sdc`` (top)
     - Bounds on the resets and between ``clk`` and ``ring_clk``
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - Entry files of the sign-off modes
   * - ``flow.sdc``
     - Entry file of the physical flow

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Held by case analysis
   * - func
     - 888.9 ps
     - 10 ns
     - ``test_mode``, ``scan_en`` and ``mbist_en`` at 0
   * - shift
     - 10 ns
     - 10 ns
     - ``test_mode`` at 1, ``mbist_en`` at 0; ``scan_en`` free
   * - mbist
     - 888.9 ps
     - 10 ns
     - ``mbist_en`` at 1, ``test_mode`` and ``scan_en`` at 0

The slice has no ``ring_clk``, and its memory test strap is ``bist_mode``,
held as ``mbist_en`` is at the top. In shift the memory test is held off,
because the tester keeps ``mbist_en`` low while the chains shift. Shift
leaves ``scan_en`` free, so at 10 ns it times the chains, the capture paths
and ``scan_en`` itself, from its port to every flip-flop's scan enable and
every clock gate's test enable. Capture at the core clock is timed by func,
whose case analysis leaves the scan flip-flops on their functional inputs.

Every clock has an uncertainty of 27 ps for setup and 8 ps for hold. Cells
and nets are derated by 5% early and late. The memory macros
(``fakeram_256x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``) have only a
typical view, so their lib cells are derated by 10% at every corner. The top
holds no macro of its own and has no such derate.

The flow's SDC (``flow.sdc``) has the func periods and no case analysis.
In the slice, ``scan_en``, ``test_mode`` and ``bist_mode`` are timed as inputs
with no outside delay, so that placement and repair build their fanout and
also fix the shift paths (hold above all) and the collar paths. At the top,
``test_mode`` and ``mbist_en`` have a false path from their ports, since
they are straps fixed in every sign-off mode, and ``scan_en`` a setup false
path, since its setup at the core clock would ask for a tree to about 10,000
flip-flops that no mode needs; its hold is timed and repaired. Their nets are
still buffered for slew and capacitance by the flow's repair. The flow reads a copy of the file from its
results folder, so ``flow.sdc`` finds the files beside it through
``SDC_FILE`` when its own folder does not hold them.

Port budgets
~~~~~~~~~~~~

A budget is the part of the cycle outside the level, counted from the mean
clock arrival at the level's registers. Every minimum is 0, so each level
meets hold at its ports on its own.

.. list-table:: Top ports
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
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4.5 ns
     - all
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 400 ps
     - all
   * - ``scan_in``, ``scan_out``
     - ``clk``; the last chain ``ring_clk``
     - 4.5 ns
     - shift
   * - ``scan_en``
     - ``clk`` and ``ring_clk``, each for its own flip-flops
     - 4.5 ns
     - shift
   * - ``scan_in``, ``scan_out``
     - ``clk``; the last chain ``ring_clk``
     - 250 ps
     - func, mbist

.. list-table:: Slice ports
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Modes
   * - ``in_*``, ``dr_*``, ``cfg_*``, ``rst_n``, ``stat_bad``, ``bist_op``,
       ``bist_addr``, ``bist_data``, ``bist_fail``
     - ``clk``
     - 550 ps
     - all
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``
     - 5.0 ns
     - shift
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 550 ps
     - func, mbist

The resets at the top and the straps held by case analysis have no budget
(see Exceptions).

The outside delays stay the same in shift as at the core clock, since they
are wire and the neighbours' registers, which do not scale with the shift
clock.

Ingress
   The fabric's return path crosses half the die, so 580 ps of the 888.9 ps
   cycle lie outside. After the 27 ps of uncertainty, about 280 ps remain at
   the west edge for the pin, the wire to the input register and its setup
   (52 ps for SDFHx1 at SS). The input register, the skid buffer's first
   entry, must therefore stand by the west pins, and ``s_axis_tready`` comes
   straight from a register beside them.

Egress, memory test status
   400 ps outside leave 462 ps after uncertainty, enough for the packer's
   registers by the east pins. ``mbist_done`` and ``mbist_fail`` are
   registered in the spine's middle and get the same budget for the wire to
   the south edge.

Register ring and scan
   The ring pins have 4.5 ns of the 10 ns ring cycle outside. The scan pins
   shift at the same rate on the same south edge and get the same budget in
   shift. At the core clock they carry nothing, and 250 ps leave room for
   about 300 ps of wire from a south pin to a slice within the slice's own
   550 ps. Each slice's scan pins stand below its column, so that wire is
   the 124 um across the lower row and, for an upper slice, the spine.

Slice
   Every slice port is registered inside the slice, and a spine register lies
   at most about 160 um of wire from each slice pin. The path between them
   takes about 284 ps at SS with RVT cells.

   .. list-table::
      :header-rows: 1

      * - Step
        - Delay
      * - Clock to output of the spine register (SDFHx1)
        - 86 ps
      * - Two BUFx4 repeaters, each driving 80 um of wire (14 fF)
        - 148 ps
      * - Wire resistance, two 80 um segments at 32 ohm/um
        - 36 ps
      * - Late derate of 5%
        - 14 ps

   The drain buses merge through two OR2 gates in place of the repeaters,
   which brings the drain path to about 325 ps. The port registers of each
   level may lie up to 44 ps (5% of the period) from their own mean arrival,
   so up to 88 ps more can stand between the two levels. The worst case is
   then about 415 ps, and 550 ps keep 135 ps for detours around the straps
   and through the channels.

   Inside the slice, 550 ps leave 339 ps of the cycle. After uncertainty and
   setup, 260 ps remain for an input pin's buffer and wire to its register,
   which take about 90 ps with the register beside the pin. An output has
   312 ps for its register's clock to output and its buffer, about 170 ps.
   ``rst_n`` is the one input that reaches every register, through their
   synchronous resets, so its 260 ps must also hold the reset's buffer tree
   across the slice.
   The margin is kept larger on the top's side because the slice is closed
   first and its abstract is fixed when the top is routed.

   In shift the top's scan pins have 4.5 ns outside, and the wire from a
   south pin to a slice adds up to 0.5 ns, which gives the slice's 5.0 ns.
   ``scan_en`` has the same budgets: the tester changes it within 4.5 ns of
   a shift clock edge, and each flip-flop's scan enable must settle before
   the next edge.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input of both levels, clocks included, is driven by
``BUFx4_ASAP7_75t_R``, the repeater of the derivation above. Every output
carries 30 fF, which is 160 um of wire at 0.173 fF/um (27.7 fF) and a
repeater's input. The top's outputs are given the same load, for the
accelerator's wire to its first repeater.

Exceptions
~~~~~~~~~~

Each exception has its reason beside it in the SDC.

.. list-table::
   :header-rows: 1

   * - Where
     - Exception
     - Reason
   * - Entry files of both levels
     - Case analysis of ``test_mode``, ``scan_en`` and ``mbist_en`` (slice:
       ``bist_mode``)
     - The straps of each mode, as in the table of modes
   * - Top, ``crossings.sdc``
     - ``set_max_delay 888.9 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - Asynchronous resets, each into a two-stage synchroniser of its own
       clock. One core period bounds the wire to the first stage
   * - Top, ``crossings.sdc``
     - ``set_max_delay 888.9 -ignore_clock_latency`` from ``clk`` to
       ``ring_clk`` and back, with ``set_false_path -hold`` both ways
     - The four-phase handshakes' requests and acknowledges enter
       synchronisers, and their data is held stable while the request is
       high. The data is captured at least two edges of the capturing clock
       after the request is first sampled, so a bound of one core period
       lets it settle first
   * - Top, ``shift.sdc``
     - ``set_max_delay 10000 -ignore_clock_latency`` from ``scan_en`` to the
       ``clk`` flip-flops and, once they are scan flip-flops, to the
       ``ring_clk`` flip-flops' scan enables
     - ``scan_en`` is taken against both shift clocks; its copy against the
       other clock is a crossing that the tester does not make, and one
       shift period bounds its setup

In the top's shift mode each clock's flip-flops take ``scan_en`` against
that clock's own edge, with its hold timed so. Its input delay taken against
the other clock is a crossing that the tester, which holds ``scan_en`` for
whole shift cycles, does not make, so setup from ``scan_en`` to the
flip-flops of either clock is bounded by ``set_max_delay 10000
-ignore_clock_latency`` from the port: one shift period from its input
delay, in place of the core period above. The bound towards the ``ring_clk``
flip-flops is set once they are scan flip-flops, since before the scan swap
``scan_en`` reaches none of them. The sign-off modes have no other false
path, multicycle path or clock group, and the top's ``flow.sdc`` adds only
the false paths from ``test_mode`` and ``mbist_en`` and the setup false path
from ``scan_en`` (see Modes). The scan pins are timed in every mode rather than cut
at the core clock, because their paths exist only once the chains are
stitched, and an exception on them would match nothing before that.

The sign-off configuration lists the crossings that these bounds cover.

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - Reason
   * - reset
     - ``rst_n``, ``ring_rst_n``
     - Asynchronous resets into the synchronisers of ``gse_reset_sync``
   * - synchroniser
     - ``u_ring_node.u_config_send.req``, ``u_config_receive.ack``,
       ``u_status_send.req``, ``u_ring_node.u_status_receive.ack``,
       ``cfg_missing``
     - Requests and acknowledges of the two four-phase handshakes, and the
       core's request for a configuration reload, each into a ``gse_sync``
   * - qualified
     - ``u_ring_node.u_config_send.data``, ``u_status_send.data``
     - Handshake data, held from the rise of the request to the fall of the
       acknowledge, through a reset of either domain, and captured on the
       synchronised request
   * - static
     - ``mbist_en``, ``test_mode`` (top); ``bist_mode``, ``test_mode``
       (slice)
     - Straps that keep one value for a whole run

The early checks of the sign-off tool (sdc, constrained and exceptions, with
ideal clocks) and its crossing check have been run at both levels on netlists
synthesised from the RTL. Slack, port skew and the reference pins of the port
delays are judged only on a routed layout.
