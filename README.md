# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed slice of be947bf, signed off](runs/gse_slice_final.png)

![routed top of 860aa62 (topflow_v6)](runs/gse_final.png)

The slice is signed off; the top is not. The figures below name the run that
made each; the top's and the slice's come from the build folders
`topflow_v6` and `flow_v6` of this cache, made from 860aa62 (top) and
be947bf (slice), and their recorded sign-off runs.

- The slice of be947bf (the 0c91d8e slice with 20% of slew and capacitance
  kept in hand by every repair) ended its full sign-off run with SIGNOFF
  PASS: setup +12.8 ps, hold +9.5 ps, worst slew 0.281 ns, IR drop 0.511%,
  DRC and LVS clean (runs/closure-slice.rst).
- The top of 860aa62, built on that slice's views, ended its recorded
  sign-off run with SIGNOFF FAIL: 21 checks passed; routing, IR, DRC and
  levels failed only on pending rows that nothing failed under any more
  (removed after the run, which was not repeated); slack, clocks,
  electrical and mutants are open. Setup is met in every mode and corner
  (+0.2 ps), IR drop is 1.53% on each rail and DRC is clean. Open: hold
  -5.1 ps at FF on 174 `s_axis` inputs, which the derates on the top's clock
  latency squeeze (runs/closure-top.rst); 35 pins over the slew limit
  (three weak port buffers, fixed in the flow since but not built, and one
  78-load net); two clock pins at 173 ps of slew; the top's mutants.
- The IR drop summed across the levels passes: 2.553% at 1.25 times the
  workload against 3.0% (runs/ir-levels.rst).
- `make check-outline` fails on both levels: the slice's outline, derived
  from the utilisation, shrank after the RTL change of 082a479. The slice's
  config names the frozen outline from 1df71c3 on, which has not been built.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1286 | `+test=sustained`, bench of 082a479 |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 | `+test=sample_sustained`, same |
| Memory test, all 72 macros | <= 50,000 cycles | 2,560 (RTL) | `+test=mbist`, same |
| Slice cells (synthesis) | about 26,000 planned | 48,931 | slice sign-off of be947bf |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,607 | runs/synthesis-first.rst, c4a08d3 |
| Slice die area | <= 20,967 um2 | 20,902 um2 | slice sign-off of be947bf |
| Top die area | <= 179,257 um2 | 179,256 um2 (560.736 x 319.680 um) | outline frozen at c71e9fa |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 | runs/mutants.rst |
| Mutants, top | 85% / 70% | 23 of 30 (open), 18 of 20; 4, 7 and 13 proved equivalent at the normalizer (`make check-norm-equiv`) | runs/mutants.rst |
| Slice setup, extracted, SS | >= 0 | +12.8 ps | runs/closure-slice.rst, sign-off of be947bf (`flow_v6`) |
| Slice hold, extracted, all corners | >= 0 | +9.5 ps (FF) | same |
| Slice signal slew | <= 320 ps | 281 ps (SS), 292 ps (FF), none over | same |
| Slice port skew, SS | <= 44.4 ps | 18.6 ps | same |
| Slice IR drop | <= 0.6% (the slice's share) | 0.511% | same |
| Slice routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.3 mW (memory model an estimate) | same |
| Top setup, extracted, SS | >= 0 | +0.2 ps, met in every mode and corner | runs/closure-top.rst, sign-off of 860aa62 (`topflow_v6`) on the slice of be947bf |
| Top hold, extracted | >= 0 | -5.1 ps (FF) on 174 `s_axis` input paths | same |
| Top port skew, every corner | <= 44.4 ps | met (clocks check: only clock-pin slew fails) | same |
| Top signal slew | <= 320 ps | 380 ps, 35 pins at SS | same |
| Top IR drop, fed at the bumps | <= 1.8% (the top's share) | 1.531% VDD, 1.526% VSS | same |
| Top routing | clean | clean | same |
| Top DRC | clean | clean (judged rules) | same |
| Top power, sustained run, TT | none | 639.8 mW | same |
| Top global-route overflow | 0 | 0 (16.5% used, M7 1.2%) | runs/closure-top.rst, `topflow_v6` |
| IR drop summed across levels, 1.25 times the workload | <= 3.0% | 2.553% (VDD), 2.464% (VSS) | runs/ir-levels.rst, `make check-ir-levels` on both sign-off runs |
| Flat timing, both levels | >= 0 | 5 of 6 sessions fail: setup -7.0 ps (SS), hold -60.0 ps (SS) on the `s_axis` inputs | runs/flat-timing.rst, top of 4dd0728 on the slice of 7b3fbdd |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | runs/coverage.rst, c71e9fa |
| Top lines and branches covered | >= 90% | 100%, 99.8% | same |
| Memory test on the final netlists of both levels, 72 macros | <= 50,000 cycles | 2,526 | `make check-sims` on the netlists of be947bf and 860aa62 |
| Scan shift and four-state reset, final netlists of both levels | every bit, no unknown control output | pass, pass | same |
| SLVT share | <= 25% | slice 11.4%, top 9.5% | `make check-slvt`, same layouts |

NUM_SLICES is 6 because six slices come nearest the planned 224,000 cells
(338,749 with slices of 48,857 cells); the slice is far from its planned
26,000 cells (runs/synthesis-first.rst).

## Closed

- Specification (doc/specification.rst), interface (doc/interface.rst),
  constraints (doc/constraints.rst), integration notes (doc/integration.rst)
  and the review table (doc/design_review.rst).
- Bit-exact reference model and self-checking testbench, passing on the RTL;
  the memory models share one fault-selection package.
- Full RTL of both levels, lint-clean. RTL frozen at c71e9fa, with one change
  since, named with its reason in doc/specification.rst ("Outline and RTL
  freeze"): the slice's write-data select, `slice_id` removed and
  `test_mode` disabling the macros.
- Constraints by mode (func, shift, mbist) at both levels; the hand-off
  writes them out self-contained, with the SPEF of each corner, and
  `make check-handoff` reads every view back.
- Floorplan, pins, macros, power grid, scan, clock trees, routing and GDS at
  both levels, as scripts in flow/, with a timing ECO stage on the routed
  database (`make slice-eco`, `make top-eco`).
- The slice: SIGNOFF PASS on be947bf (`flow_v6`).
- The top's IR drop (1.53%), routing, DRC, LVS, setup and port skew at
  sign-off, and the IR sum across the levels (2.553%).
- Scan shift, four-state reset and the memory test on the final netlists of
  both levels (`make check-sims`); SLVT share at both levels; the hand-off
  views of both layouts, written by `make handoff` and read back by `make
  check-handoff` (24 views, all PASS).
- Flat timing with a session per mode and corner, every driver annotated.

## Open

Each sign-off failure has a row in signoff/pending with its figure.

- Top (860aa62): hold -5.1 ps at FF on 174 `s_axis` inputs; 35 pins over
  the slew limit; clock-pin slew of 173 ps on two pins; `make check-outline`
  on both levels (the frozen outline is in the slice's config from 1df71c3,
  not yet built). Each has its cause in runs/closure-top.rst.
- Flat timing fails in all six sessions, by at most 9.7 ps (hold at FF on
  the `s_axis` inputs) and 7.3 ps (setup at SS on 13 `m_axis_tdata`
  outputs), partly because a flat session takes the mean clock arrival over
  the slices' registers too (runs/flat-timing.rst).
- Top mutants below the bar (signoff/pending).
- The release run (`make signoff` from a clean checkout) has not been made.

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD, KLayout and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make -j3 --output-sync=target ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels; the normalizer equivalence proofs for mutants 4, 7 and 13 (`make check-norm-equiv`) and their failing demo on two non-equivalent patches (`make check-norm-equiv-fault`); the clock-gate and bundled-data rules bound into the RTL under the bench's runs (`make check-rtl-rules`) and their failing demo on a damaged copy (`make check-rtl-rules-fault`). The checks run side by side; a clean-clone dry run of 1df71c3 took 16.4 minutes with an empty HOME, on a machine loaded with sign-off runs. `make ci` runs the same checks one after another. |
| `make bench` | Builds and runs the testbench on its own |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-views` | The slice's abstract and per-corner Liberty for the top |
| `make top-congestion`, `make top-images` | The top's global-route congestion map and layout pictures |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-handoff` | Reads every hand-off view back against the netlist and the kit, one PASS or FAIL line a view (`HANDOFF_CHECK_DIR` names another folder); `check-handoff-faults` shows it failing on a damaged copy |
| `make signoff` | Both levels from a clean checkout to GDS, the hand-off views, `signoff run --record` at both levels, then the own scripts (`check-sims`, `check-measure`, `check-handoff`). Several hours. |

`build/` holds every result and may be a link to a cache folder. runs/ keeps
the table of runs (runs/runs.rst) and a record of each run that decided
something.
