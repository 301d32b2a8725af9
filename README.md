# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed slice](runs/gse_slice_final.png)

The design is not signed off. The slice has been taken to GDS with scan chains
and a clock tree and run through every sign-off check (runs/signoff-slice.rst,
commit 7b3fbdd): it fails on 24 ps of output setup and on clock-pin slew. A
gate-level memory test that failed there passes since the memory models were
corrected. The top has scan chains; its clock tree step, built on views of
the placed slice, stopped in hold repair (runs/top-cts.rst), so its routing
and sign-off run are open.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1286 | `+test=sustained`, CI run of b4c2a8a |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 | `+test=sample_sustained`, same |
| Memory test, all 72 macros | <= 50,000 cycles | 2,560 (RTL) | `+test=mbist`, same |
| Slice setup after placement, SS | WNS >= -44 ps | +29.3 ps, TNS 0 | runs/slice-place.rst, b6e4a62 |
| Top setup after placement, SS | WNS >= -44 ps | -23.5 ps, TNS -33.5 ps | runs/top-place.rst, 85924df |
| Slice cells (synthesis) | about 26,000 planned | 48,857 | runs/synthesis-first.rst, f5491ed |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,607 | runs/synthesis-first.rst, c4a08d3 |
| Slice starting utilisation | 54% | 53.3% | runs/slice-place.rst, b6e4a62 |
| Slice global-route overflow | 0 | 0 (20.6% usage) | runs/slice-place.rst, b6e4a62 |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 (3 survivors, no port difference found) | runs/mutants.rst |
| Mutants, top | 85% / 70% | 23 of 30 (open), 18 of 20 | runs/mutants.rst |
| Slice setup, extracted, SS | >= 0 | -24.1 ps on 9 output ports | runs/signoff-slice.rst, 7b3fbdd |
| Slice hold, extracted, SS and FF | >= 0 | +4.3 ps | same |
| Slice clock-pin slew at TT | <= 60 ps | 74.5 ps on 20 pins | same |
| Slice IR drop, VDD and VSS | <= 0.6% (the slice's share) | 0.573%, 0.510% | same |
| Slice routing, DRC, LVS, equivalence | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.6 mW (82.3 mW memory model, an estimate) | same |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | runs/coverage.rst, c71e9fa |
| Top lines and branches covered | >= 90% | 100%, 99.8% | same |
| Memory test on gate-level netlists, 72 macros | <= 50,000 cycles | 2,526 (stand-in netlists, not the final ones) | check-gate-bist, working tree after a368fbf |
| Scan shift and four-state reset, slice final netlist | every bit, no unknown control output | pass, pass | runs/signoff-slice.rst, 7b3fbdd |
| Top clock tree, routing, IR, flat timing, SLVT share on final data | sign-off | not run | |

NUM_SLICES is 6 because six slices come nearest the planned 224,000 cells
(338,749 with slices of 48,857 cells); the slice is far from its planned
26,000 cells (runs/synthesis-first.rst).

## Closed

- Specification (doc/specification.rst), interface (doc/interface.rst),
  constraints (doc/constraints.rst) and the review table
  (doc/design_review.rst).
- Bit-exact reference model and self-checking testbench: twelve runs, all
  passing on the RTL, 4.5 s together.
- Full RTL of both levels, lint-clean.
- Constraints by mode (func, shift, mbist) at both levels; the early sign-off
  check passes at both.
- Floorplan, pins, macros, power grid and scan swap as scripts; both levels
  placed within 5% of the period.
- Scan chains stitched by location after global placement, two per slice and
  two at the top (one on ring_clk), each synchroniser's first stage stitched
  straight into its second stage. No chain changes clock, so no lockup latch
  is needed.
- Clock trees with the memories' clock pins moved onto the register tree and
  the SDC read again on the built tree before repair (slice and top).
- The slice routed clean to GDS and run through every sign-off check.
- Coverage of lines and branches at both levels is in CI.
- `make signoff`, the hand-off views (`make handoff`) and the own scripts:
  scan shift, four-state reset and memory test simulations of the final
  netlists, outline, SLVT share, IR sum across levels and flat timing.

## Open

- Top mutants below the bar (signoff/pending).
- The slice's sign-off failures (signoff/pending): output setup on
  `dr_data` and clock-pin slew.
- `s_axis_tready` is now a register fed from registered state only
  (c71e9fa); its path has not been timed on a placed top yet.
- The top: its clock tree must clock the slices' pins ahead of its own
  registers by the slice's insertion delay, and it must be rebuilt on the
  routed slice's views; then routing, GDS and the sign-off run.
- The own scripts have run only on stand-in and placed data, not on the final
  netlists of both levels. The IR maps per rail are not yet right.
- The slice's IR drop (0.573%) is close to its 0.6% share, and rests on the
  memory power model.
- RTL freeze is not declared; the outline is not frozen.

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels. About 26 minutes. |
| `make bench` | Builds and runs the testbench on its own |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-views` | The slice's abstract and per-corner Liberty for the top |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | Both levels from a clean checkout to GDS, the hand-off views, `signoff run --record` at both levels, then the own scripts (`check-sims`, `check-measure`). Several hours. |

`build/` holds every result and may be a link to a cache folder. runs/ keeps
the table of runs (runs/runs.rst) and a record of each run that decided
something.
