Slice sign-off, first full run
==============================

The slice was taken from synthesis to GDS with commit 7b3fbdd (work area
``build/flow``, 8 threads, 62 minutes) and signed off with
``signoff run signoff/gse_slice.toml -j 8 --record`` on every check and in
every mode. The verdict was FAIL, with 23 checks passed and four failed:
slack, clocks, gatesim and structure. Its figures are in runs/signoff.csv.

Detailed routing converged to a clean database::

   [INFO DRT-0199]   Number of violations = 18153.
   [INFO DRT-0199]   Number of violations = 2668.
   [INFO DRT-0199]   Number of violations = 2125.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Setup, func and mbist at SS
     - -24.1 ps, 9 of 199 output ports (``dr_data``) and one memory input (-1.6 ps)
     - 0
   * - Setup, func at TT and FF
     - +82.5 ps, +131.4 ps
     - 0
   * - Hold, worst over modes and corners
     - +4.3 ps (FF, a scan input)
     - 0
   * - Clock-pin slew at TT
     - 74.5 ps on 20 of 7,292 pins
     - 60 ps
   * - Port skew at SS
     - 17.6 ps
     - 44.4 ps
   * - Clock latency, skew at SS
     - 261 ps, 81 ps
     - none
   * - IR drop, VDD and VSS
     - 0.573%, 0.510%
     - 0.6%
   * - Power, sustained splat run at TT
     - 100.6 mW, 82.3 mW of it in the memory model
     - none
   * - Routing, DRC, LVS, equivalence, RTL match, crossings
     - clean
     -
   * - Die, core, utilisation
     - 176.219 x 118.977 um, 171.882 x 114.480 um, 62.3%
     -
   * - Placed cells, synthesised cells
     - 60,631, 48,845
     - 52,000 synthesised

Failures and their causes
-------------------------

Output setup: the nine misses are ``dr_data`` bits whose register sits far
from the south edge. The 550 ps budget outside leaves 312 ps inside after the
tree's 261 ps latency and 27 ps of uncertainty, and the register's QN path to
the pin needs more on the long ones. The drain's output registers need a
placement region next to the pins, or the repair must upsize the pin buffers.

Clock slew: 20 flops on one leaf of ``u_input`` see 74.5 ps at TT. The tree
was built with BUFx12 alone, and one cluster has a long wire. Smaller
clusters (CTS_CLUSTER_DIAMETER) or a repair of clock-net slew after the tree
are the next steps.

Gate-level simulation: every netlist run passed except the memory test with
planted faults, where ``mbist_fail`` stayed 0. The memory models matched the
fault list against their instance path as one substring, and the netlist's
flattened names (``\u_u_sb2.u_macro``) break it. The models now match the
dot-separated names one by one and in order (commit after 63c5f00). The RTL
bench passes with the change; the gate-level rerun is recorded below.

Structure: ``slice_id`` and ``test_mode`` drive nothing inside the slice. They
are now listed under ``[[allow]]`` with the reason, and ``--only structure``
passes.

The project's own scripts were run on the slice's final netlist alone: the
chain tracer finds two chains of 3,646 flops on ``clk`` (``SCAN TRACE PASS``),
the scan shift bench shifts every bit clean (``GATE PASS scan``), and the
four-state reset bench sees no unknown control output in 1,500 cycles
(``RESET X PASS``). Not run: the memory test on the final netlists, flat
timing and the IR sum across levels, which need the top's final layout.

Second full run: registers by their pins, a leaf buffer for each memory
------------------------------------------------------------------------

What the first run showed:

- The nine ``dr_data`` outputs that missed were driven by registers about
  80 um from their pins (``u_drain.dr_data[41]`` at x = 53 um, its pin at
  x = 134 um). The path left the register through an inverter and two
  buffers driving 25.7 and 30.4 fF of wire.
- The 20 pins over the clock slew limit were one register leaf,
  ``clknet_leaf_65_clk_regs``. The hold-out hook had joined two memory clock
  pins (``u_sb0``, ``u_sb1``) to it, 20 and 6 um from its buffer.

Fixes, in commit 6b168c3:

- flow/scripts/port_registers.tcl moves each register that drives an output
  port, through at most a few buffers or inverters, beside its pin after
  global placement. It moved 58 registers.
- cts_repair.tcl gives each memory clock pin a leaf buffer of its own beside
  the pin, driven from the same net as the nearest register leaf's buffer.

The run started from the floorplan of the run in ``build/flow_v2``, which
used the same committed configuration (63c5f00: hold margin 8 ps, chains that
keep each clock gate's flops together). From global placement it took about
55 minutes at 7 threads, 38 of them in detailed routing (work area
``build/flow_v3``). Detailed routing converged::

   [INFO DRT-0199]   Number of violations = 16069.
   [INFO DRT-0199]   Number of violations = 2020.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The tree after the memory leaves::

   [INFO FLW-0952] u_sb0.u_macro/clk on clkmem_16_clk, beside clkbuf_leaf_67_clk_regs
   [INFO RSZ-0032] Inserted 3315 hold buffers.

``signoff run signoff/gse_slice.toml -j 6 --record`` on this slice gave
SIGNOFF FAIL with 24 checks passed. It failed clocks only because the pending
row for the old clock slew no longer had a failure under it, so the row was
removed. Slack stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (7b3fbdd)
     - Second run (6b168c3)
   * - Setup at SS, func
     - -24.1 ps, 9 output ports
     - -21.7 ps, 9 endpoints, all ``u_sb2.u_macro/wd_in``; -97.6 ps in all
   * - Output setup at SS
     - -24.1 ps
     - +20.6 ps
   * - Setup at SS, mbist
     - -24.1 ps
     - +24.0 ps
   * - Hold, worst over modes and corners
     - +4.3 ps
     - +1.4 ps (FF, input ``dr_grant`` to ``u_drain.grant_q``)
   * - Clock-pin slew at TT
     - 74.5 ps, 20 pins over 60
     - 27.5 ps, none over
   * - Port skew at SS
     - 17.6 ps
     - 14.8 ps
   * - Clock latency at SS (mean)
     - 261 ps
     - 262 ps
   * - IR drop, VDD and VSS
     - 0.573%, 0.510%
     - 0.573%, 0.510%
   * - Power at TT
     - 100.6 mW
     - 100.0 mW
   * - Cell area, cells (buffers and ties aside)
     - 8,026 um2
     - 7,493 um2, 45,595
   * - Routing, DRC, LVS, equivalence, gate-level runs (24)
     - clean; gatesim failed then
     - clean, 24 of 24

The remaining setup miss is one write path into the source bank ``u_sb2``:
from ``u_input.buffer_read_ptr[16]`` through eleven gates and then three hold
buffers (``hold7264`` to ``hold7266``, about 130 ps), placed by hold repair
at the memory's data pins for its 50 ps hold requirement. The hold buffers
sit on the shared end of a short and a long path. The hold at +1.4 ps leaves
no room for the 4 to 6 ps by which a block's hold reads worse in flat timing.
