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
