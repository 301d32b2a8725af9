Top sign-off, first full run
============================

The routed top of runs/top-route.rst (work area ``build/topflow_full``,
flow of 4dd0728, slice of 7b3fbdd read through its views) was signed off
with ``signoff run signoff/gse.toml -j 8 --record``, every check, every
mode, patience 4, in 58 minutes. The verdict was SIGNOFF FAIL, 20 checks
passed; failed: structure, routing, ir, drc, slack, clocks, electrical,
levels; open: mutants. Total power at TT on the sustained run was 641.2 mW,
each slice counted with the 100.6 mW of its own run. Its figures are in
runs/signoff.csv.

The run found eight outputs held constant, ``m_axis_tdata`` bit 31 of each
pixel, which the interface specification fixes at 0 (Output pixel, bit 31).
They are listed under ``[[allow]]`` in signoff/gse.toml with that reason, and
a rerun of structure alone (``--only structure``, its own output folder) then
passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - FAIL. Hold -36.3 ps at FF, -28.5 at TT, -22.1 at SS, on 525, 458 and
       360 endpoints, in every mode; every worst path runs from an
       ``s_axis_tdata`` input into ``u_ingress.entry``. Setup -4.2 ps at SS
       on 4 of 22,246 endpoints (``u_egress.g_stream[0].read_index[1]`` to
       ``u_egress.primary[211]``), -9.9 ps in all.
   * - clocks
     - FAIL. Port skew 57.8 ps at SS against 44.4 ps in func and mbist:
       ``u_egress.primary[151]`` at 695 ps against a mean of 753 ps, 750 of
       1,053 port registers over.
   * - electrical
     - FAIL. Slew over 0.32 ns on 46 pins at SS (27 at TT, 41 at FF), worst
       ``place12277/A`` at 0.494 ns.
   * - ir
     - FAIL. 1.813% on VDD, 1.818% on VSS, against the top's 1.8% share,
       fed over the top's M9 pin shapes (22 and 21), since signoff/gse.toml
       gave no power.sources. With the bumps added as power.sources, the ir
       check alone (``--only ir``) gave 3.748% and 3.592%
       (runs/ir-levels.rst).
   * - routing
     - FAIL. One M3 corner-spacing violation, ``clknet_leaf_102_clk_regs``
       against ``net16193`` at (374.679, 185.661) um; the router's last
       iteration had reported none.
   * - structure
     - FAIL in this run (the constant outputs above); passes with the
       ``[[allow]]`` entry.
   * - mutants
     - OPEN under the existing pending row: 23 of 30 caught.
   * - lock, size, placement, design, grid, equiv, parasitics, bench,
       corners, crossings, macros, power, coverage, lvs, gatesim,
       exceptions, constrained, sdc, rtl
     - PASS. LVS traces the GDS's metal to the cells' pins (no ASAP7 deck)
       and the slices' insides are not traced at this level.
   * - drc
     - FAIL, 3 of 5 items, 57 minutes. M9.W.5: 43 markers, the 8 um M9
       straps under the bump columns (flow/gse/pdn.tcl) against the deck's
       2 um maximum width of M9. M3.S.6: 1 marker, the corner spacing that
       routing also reports. The deck ran on 365 of the die's 1,824 windows
       (``--seed`` draws others); 407,937 markers in 17 rules that stock
       blocks break too are not judged.
   * - levels
     - FAIL: the slice's report in ``build/signoff/gse_slice`` (the run of
       7b3fbdd) says FAIL.

Own checks on the same data (``make check-sims``, ``check-outline``,
``check-slvt``, ``check-flat-timing``):

- Scan shift on the final netlists of both levels: GATE PASS scan, 14
  chains at the top (twelve of 3,646 flops through the slices, 9,234 on
  ``clk``, 194 on ``ring_clk``), every bit compared clean.
- Four-state reset: RESET X PASS at both levels, no control output unknown
  in 1,500 cycles.
- Memory test on the final netlists of both levels: all 72 macros pass in
  2,526 cycles (GATE PASS mbist); the planted faults are caught.
- Outline: OUTLINE PASS at both levels against the frozen outlines; the top
  uses 19.9% of the core outside the slices.
- SLVT share: 9.41% of 62,701 cells at the top, 11.23% of 60,631 in the
  slice, against 25%.
- Flat timing: runs/flat-timing.rst.
