# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![placed slice](runs/gse_slice_place.png)

The design is not signed off. It is placed at both levels; clock trees,
routing, GDS and the sign-off run follow.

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
| Hold, clock tree, routing, DRC, LVS, IR, SLVT share | sign-off | not run | |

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

## Open

- Top mutants below the bar (signoff/pending).
- The ingress ready path (`s_axis_tvalid` through the skid logic into the
  `s_axis_tready` register) is the top's worst path; clock latency on that
  budget (second review, S3) is not yet measured.
- Scan stitching, clock trees, routing, GDS, hand-off views, flat timing,
  IR drop, the gate-level memory test and four-state reset simulation, and
  `make signoff`.
- The slice's IR estimate (0.71% against its 0.6% share) rests on uniform
  activity and the memory power model.

## Use

Required tools, all on the `chip` machine: Verilator 5, Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | The test command (CI runs it): lock, design, bench and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels. About 26 minutes. |
| `make bench` | Builds and runs the testbench on its own |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-views` | The slice's abstract and per-corner Liberty for the top |
| `make signoff` | The sign-off run of both levels |

`build/` holds every result and may be a link to a cache folder. runs/ keeps
the table of runs (runs/runs.rst) and a record of each run that decided
something.
