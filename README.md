# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed top of the abac8d2 build](runs/gse_final.png)

The slice is signed off; the top is not. The figures below name the run that
made each. The current ones come from `make signoff` started in a clean clone
of abac8d2 with an empty build folder, whose slice ECO was made again with
the fix of 52e3b38 (runs/closure-slice.rst, runs/closure-top.rst). That run
was stopped after the top's GDS and did not reach the top's ECO, the
hand-off or the own scripts; the release run has not been made.

- The slice on the frozen outline (176.219 x 118.977 um) ended its full
  sign-off run with SIGNOFF PASS: setup +2.9 ps, hold +8.8 ps, worst slew
  0.256 ns, IR drop 0.511%, DRC and LVS clean. Its first run failed with 14
  open nets, which the swap ECO had cut (fixed in 52e3b38).
- The top, built on that slice's views, misses by little in its full
  sign-off run: hold -2.3 ps at FF on 15 `s_axis` inputs, setup -1.1 ps at
  SS on 2 endpoints and one pin at 0.393 ns of slew. Clock-pin slew, IR
  drop (1.52%), routing, LVS and DRC pass. The hold and setup ECO (`make top-eco-hold`)
  estimates every endpoint within its margins; its routed result is not yet
  built.
- Both outlines pass `make check-outline`.
- Flat timing of this build gives figures that cannot be right (slice nets
  read with about twice their capacitance); the cause in the script is open.
- The top's mutants stay below the bar: no remaining survivor can be caught
  by a test that the sign-off bench may run (runs/mutants.rst).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1286 | `+test=sustained`, bench of 082a479 |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 | `+test=sample_sustained`, same |
| Memory test, all 72 macros | <= 50,000 cycles | 2,560 (RTL) | `+test=mbist`, same |
| Slice cells (synthesis) | about 26,000 planned | 48,931 | slice sign-off of the abac8d2 build |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,607 | runs/synthesis-first.rst, c4a08d3 |
| Slice die area | <= 20,967 um2 | 20,966 um2 (176.219 x 118.977 um) | slice sign-off of the abac8d2 build, `make check-outline` |
| Top die area | <= 179,257 um2 | 179,256 um2 (560.736 x 319.680 um) | top sign-off of the abac8d2 build, `make check-outline` |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 | runs/mutants.rst |
| Mutants, top | 85% / 70% | 23 of 30 (open), 18 of 20; 4, 7 and 13 proved equivalent at the normalizer (`make check-norm-equiv`) | runs/mutants.rst |
| Slice setup, extracted, SS | >= 0 | +2.9 ps | runs/closure-slice.rst, slice sign-off of the abac8d2 build with the ECO of 52e3b38 |
| Slice hold, extracted, all corners | >= 0 | +8.8 ps (FF) | same |
| Slice signal slew | <= 320 ps | 256 ps (SS), 257 ps (FF), none over | same |
| Slice port skew, SS | <= 44.4 ps | 19.8 ps | same |
| Slice IR drop | <= 0.6% (the slice's share) | 0.511% | same |
| Slice routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.4 mW (memory model an estimate) | same |
| Top setup, extracted, SS | >= 0 | -1.1 ps on 2 endpoints (func, mbist) | runs/closure-top.rst, top sign-off of the abac8d2 build, before its ECO |
| Top hold, extracted | >= 0 | -2.3 ps (FF) on 15 `s_axis` input paths | same |
| Top port skew and clock-pin slew, every corner | <= 44.4 ps, <= 60 ps | met | same |
| Top signal slew | <= 320 ps | 393 ps, 1 pin at SS | same |
| Top IR drop, fed at the bumps | <= 1.8% (the top's share) | 1.52% VDD, 1.45% VSS | same |
| Top routing | clean | clean | same |
| Top DRC | clean | clean (judged rules) | runs/closure-top.rst, top sign-off of the abac8d2 build |
| Top power, sustained run, TT | none | 641.0 mW | same |
| Top global-route overflow | 0 | 0 (16.45% used, M7 1.2%) | runs/closure-top.rst, the abac8d2 build |
| IR drop summed across levels, 1.25 times the workload | <= 3.0% | 2.553% (VDD), 2.464% (VSS) | runs/ir-levels.rst, `make check-ir-levels` on both sign-off runs |
| Flat timing, both levels | >= 0 | fails: func SS setup -225.7 ps and FF hold -3.8 ps inside the slices, figures not trusted (slice nets read with about twice their capacitance) | runs/closure-top.rst, the abac8d2 build, checks of 52e3b38 |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | runs/coverage.rst, c71e9fa |
| Top lines and branches covered | >= 90% | 100%, 99.8% | same |
| Memory test on the final netlists of both levels, 72 macros | <= 50,000 cycles | 2,526 | `make check-sims` on the netlists of be947bf and 860aa62 |
| Scan shift and four-state reset, final netlists of both levels | every bit, no unknown control output | pass, pass | same |
| SLVT share | <= 25% | slice 11.2%, top 8.6% | `make check-slvt`, the abac8d2 build |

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
- The slice: SIGNOFF PASS on the frozen outline (the abac8d2 build, swap
  ECO of 52e3b38), and before that on be947bf (`flow_v6`).
- The top's IR drop, routing, DRC, LVS, port skew and clock-pin slew at
  sign-off (the abac8d2 build), and the IR sum across the levels (2.553%, the
  layouts of 860aa62 and be947bf).
- The outline of both levels (`make check-outline`) and the SLVT share.
- Scan shift, four-state reset and the memory test on the final netlists of
  both levels (`make check-sims`), and the hand-off views written by `make
  handoff` and read back by `make check-handoff` (24 views, all PASS), both
  on the layouts of be947bf and 860aa62.
- Clock-gate and bundled-data rules on the RTL under the bench's runs
  (`make check-rtl-rules`, in CI).

## Open

Each sign-off failure has a row in signoff/pending with its figure.

- Top: hold -2.3 ps at FF on 15 `s_axis` inputs, setup -1.1 ps at SS on 2
  endpoints and one pin at 0.393 ns of slew, before its ECO. `make
  top-eco-hold` repairs all three classes from sign-off's own slack; its
  routed result has not been built (runs/closure-top.rst).
- Flat timing reads the slice's nets with about twice their capacitance in
  the build of abac8d2, which separate sessions with the same reads do not;
  its figures are not trusted until the cause is found.
- Top mutants below the bar (23 of 30 against 26): the survivors are proved
  equivalent, equivalent at the ports, or breach only internal design rules
  that the sign-off bench may not look at (runs/mutants.rst).
- The IR sum across the levels, the check-sims and hand-off runs, and flat
  timing in every mode have not been run on the abac8d2 build.
- The release run (`make signoff` from a clean checkout through the top's
  ECO, sign-off, hand-off and own scripts) has not been made. Its last try
  took about 65 minutes for the slice and 3 hours for the top's flow, two
  hours of it in detailed routing.

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD, KLayout and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make -j3 --output-sync=target ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels; the normalizer equivalence proofs for mutants 4, 7 and 13 (`make check-norm-equiv`) and their failing demo on two non-equivalent patches (`make check-norm-equiv-fault`); the clock-gate and bundled-data rules bound into the RTL under the bench's runs (`make check-rtl-rules`) and their failing demo on a damaged copy (`make check-rtl-rules-fault`). The checks run side by side; clean-clone dry runs with an empty HOME took 19.0 minutes (abac8d2) and 21.9 minutes (80e06ac, with the RTL rules) on a machine that was building the slice, and 30.3 minutes while it routed the top with 10 threads. `make ci` runs the same checks one after another. |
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
