# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed top of the build of 12c9e44](runs/gse_final.png)

Release 1.0 (doc/release.rst) is the release build of commit f624828; the
repository keeps no tags, so each release is named by its commit.

## Status

The figures of this README come from the build of 12c9e44 (runs/release.rst,
"Build of 12c9e44"), one `make signoff` at 12 threads with an empty HOME;
commits after 12c9e44 change only records and documents. It took the slice's
flow, views and sign-off from the build of 9a4148b, whose slice inputs are
the same, and ran the top from global placement through its ECO, sign-off,
hand-off views and the own scripts.

- The slice: SIGNOFF PASS (its sign-off run is that of the build of 9a4148b).
- The top: SIGNOFF OPEN, 27 checks passed; only the mutants `tool:` row is
  open (signoff/pending).
- The own scripts on the final layouts and netlists of both levels passed.
  `make signoff` then ends with its verdict step failing ("gse is not
  signed off"), as it must while the top is not SIGNOFF PASS.

## Targets and results

Every row is from the build of 12c9e44 but those whose run names the build
of 9a4148b: this build did not measure them. They come from the slice's
sign-off run of that build, which this build took over unchanged, since the
slice's inputs are the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1287 | top sign-off bench, `+test=sustained`: five tiles a slice in round-robin, from the first cycle at which every slice has delivered an output tile to the last output pixel |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 | top sign-off bench, `+test=sample_sustained`, the same window |
| Memory test, all 72 macros, RTL | <= 50,000 cycles | 2,560 | top sign-off bench, `+test=mbist` |
| Memory test on the final netlists of both levels | <= 50,000 cycles | 2,526; the test fails with planted faults | `make check-sims` |
| Slice cells (synthesis) | about 26,000 planned | 48,931 (45,682 without buffers and ties) | slice sign-off, build of 9a4148b |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,602 (42,757 without buffers and ties) | top sign-off |
| Slice die area | <= 20,967 um2 | 20,966 um2 (176.219 x 118.977 um) | slice sign-off, build of 9a4148b; `make check-outline` |
| Top die area | <= 179,257 um2 | 179,256 um2 (560.736 x 319.680 um) | top sign-off; `make check-outline` |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 | slice sign-off, build of 9a4148b (runs/mutants.rst) |
| Mutants, top | 85% / 70% | 23 of 30 (open, `tool:` row), 18 of 20; 4, 7 and 13 proved equivalent at the normalizer | top sign-off; `make check-norm-equiv` |
| Slice setup, extracted, SS | >= 0 | +2.9 ps | slice sign-off, build of 9a4148b |
| Slice hold, extracted, all corners | >= 0 | +8.8 ps (FF) | same |
| Slice signal slew | <= 320 ps | 257 ps (FF), none over | same |
| Slice port skew, SS; clock-pin slew | <= 44.4 ps (func), <= 500 ps (shift); <= 60 ps | 19.8 ps (func), 47.1 ps (shift); 30.7 ps | same |
| Slice IR drop | <= 0.6% (the slice's share) | 0.511% VDD, 0.445% VSS | same |
| Slice routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.3 mW (memory model an estimate) | same |
| Top setup, extracted, SS | >= 0 | +1.4 ps (`s_axis_tdata[439]`) | top sign-off |
| Top hold, extracted | >= 0 | +2.1 ps (FF) | top sign-off |
| Top port skew and clock-pin slew, every corner | <= 44.4 ps, <= 60 ps | 28.8 ps (SS), 28.3 ps | top sign-off |
| Top signal slew | <= 320 ps | 296 ps (SS), none over | top sign-off |
| Top IR drop, fed at the bumps | <= 1.8% (the top's share) | 1.517% VDD, 1.445% VSS | top sign-off |
| Top routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean (DRC on its judged rules) | top sign-off |
| Top power, sustained run, TT | none | 638.2 mW | top sign-off |
| Top global-route overflow | 0 | 0 | top flow, global route (runs/top-clock-trunk.rst) |
| IR drop summed across levels, 1.25 times the workload | <= 3.0% | 2.535% VDD, 2.363% VSS | `make check-ir-levels`; maps in runs/ir/ |
| Flat timing, both levels, 3 modes at SS and FF | >= 0 | pass in all six sessions: setup +1.4 ps (func and mbist, SS), hold +2.1 ps (every mode, FF) | `make check-flat-timing` |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | slice sign-off, build of 9a4148b |
| Top lines and branches covered | >= 90% | 100%, 99.8% | top sign-off |
| Scan shift and four-state reset, final netlists of both levels | every bit, no unknown control output | pass, pass (2 and 14 chains, longest 9,234 flops) | `make check-sims` |
| `scan_en` timed in shift mode, routed databases | every scan enable and test enable | 7,298 slice and 9,470 top endpoints, setup and hold | `make check-scan-en` |
| SLVT share | <= 25% | slice 11.2%, top 12.5% | `make check-slvt` |
| Hand-off views read back | every view | every view of both levels PASS | `make check-handoff` |

NUM_SLICES is 6 because six slices come nearest the planned 224,000 cells;
the build of 12c9e44 counts 316,849 cells over both levels, buffers and ties
aside (its levels check). The slice is far from its planned 26,000 cells
(runs/synthesis-first.rst).

## Closed

- Specification (doc/specification.rst), interface (doc/interface.rst),
  constraints (doc/constraints.rst), integration notes (doc/integration.rst),
  the review table (doc/design_review.rst) and the release note
  (doc/release.rst).
- Bit-exact reference model and self-checking testbench, passing on the RTL;
  the memory models share one fault-selection package.
- Full RTL of both levels, lint-clean. RTL frozen at c71e9fa, with the
  changes since named with their reasons in doc/specification.rst
  ("Outline and RTL freeze").
- Constraints by mode (func, shift, mbist) at both levels; the shift mode
  times `scan_en` from its port (doc/constraints.rst, Exceptions). The
  hand-off writes them out self-contained, with the SPEF of each corner.
- Floorplan, pins, macros, power grid, scan, clock trees, routing and GDS at
  both levels, as scripts in flow/, with ECO stages on the routed database
  (`make slice-eco`, `make top-eco-hold`, `make top-eco-ndr`); the top's
  hold ECO reads every mode.
- The slice: SIGNOFF PASS on the frozen outline.
- Every check of the top's own sign-off but mutants: slack in every mode
  and corner, electrical, clocks, IR drop, routing, DRC, LVS, crossings,
  equivalence, gate-level runs and the levels check against the slice's
  verdict.
- Flat timing across both levels, the IR sum across the levels, scan shift,
  four-state reset, the memory test on the final netlists, the outline, the
  SLVT share, `scan_en` timing and the hand-off read-back: the own scripts,
  with targets that show them failing on damaged inputs
  (`check-sims-faults`, `check-measure-faults`, `check-scan-en-fault`,
  `check-handoff-faults`).
- Slice views without the SDC's output load and driving cell in their arcs,
  written one corner a session, with early views for hold beside the late
  ones; the top was built, repaired and signed off on them.
- `make signoff` carries on from its stamps after a stop.
- Clock-gate and bundled-data rules on the RTL under the bench's runs
  (`make check-rtl-rules`, in CI).
- The status and configuration handshakes keep their transfer through a
  reset of either domain, on the RTL under every bench run and in a
  four-state power-up of a generic-gate synthesis of the top.
- The ring's frames, the configuration that a tile takes and how far the
  status registers follow the core, given once in the interface document
  (Register ring, Configuration).
- Releases named by commit, since the repository keeps no tags.

## Open

Each sign-off failure has a row in signoff/pending with its figure.

- Top mutants below the bar (23 of 30 against 26): the survivors are proved
  equivalent by the project's own check, equivalent at the ports, or breach
  only internal design rules that the sign-off bench may not look at. The
  tool replaces an equivalent mutant only on its own proof, which runs on
  the whole flattened top under a 20 s CPU limit that patience does not
  raise, and decides none of them (runs/mutants.rst). The pending row is a
  `tool:` row; `make check-norm-equiv` (mutants 4, 7 and 13) and `make
  check-rtl-rules` (10 and 25) stand in. A bench check of the outputs at
  falling clock edges was tried for mutant 10 and caught nothing.
- No release has been named since 1.0. The build of 12c9e44 is not a
  release build from a clean clone, since it took the slice and the top's
  stages up to I/O placement from the build of 9a4148b. Its top has 2,281
  hold cells after global route and 8 more from its ECO, and 53,424 placed
  cells and 638.2 mW against 69,421 and 641.4 mW in release 1.0
  (runs/release.rst).
- No committed check measures how far the status registers follow the
  core against the interface document's bound (Register ring); the bound
  rests on the handshakes' design and on scratch measurements that were
  not kept.
- The top's early Liberty views have only been written by the code that
  wrote the slice's, and only the hand-off read-back has read them.
- Review row C1 (the spine registers earlier than the slices' at both
  corners) is not tried, and row C7 has no routed measure of the columns'
  distance at each corner (doc/design_review.rst).
- The lock comparison of `signoff run` was not applicable in the build's
  clone, which has no locked limits beside it. `signoff lock` in the work
  tree at the commit of this README gave LOCK PASS (no locked file missing
  or changed).

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD, KLayout and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make -j3 --output-sync=target ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels; the normalizer equivalence proofs for mutants 4, 7 and 13 (`make check-norm-equiv`) and their failing demo on two non-equivalent patches (`make check-norm-equiv-fault`); the clock-gate and bundled-data rules bound into the RTL under the bench's runs (`make check-rtl-rules`) and their failing demo on a damaged copy (`make check-rtl-rules-fault`); `scan_en` timed in the shift mode on the slice's placement and the top's netlist (`make check-scan-en-early`) and the check failing on a held `scan_en` (`make check-scan-en-fault`); the timing views' derate, clock-limit and clock-tree corrections on a small Liberty file and a damaged one, and the bound on the top's early derate on the views on good and bad figures (`make check-view-deltas`). The checks run side by side. The CI run of the landing of 7d1ff6e took 816 s; runs/runs.rst (Test command times) lists the timed clean-clone dry runs with an empty HOME, from 12.1 minutes beside a 4-thread ECO run to 40.3 minutes at nice 15 beside a 12-thread build, and one that failed on the normalizer sweep's time-out under load. `make ci` runs the same checks one after another. |
| `make bench` | Builds and runs the testbench on its own |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-views` | The slice's abstract and per-corner Liberty for the top |
| `make top-congestion`, `make top-images` | The top's global-route congestion map and layout pictures |
| `make top-hold-classes` | The routed top's hold endpoints by class, with their repair buffers, clock arrivals and the parts of their hold requirement, against a sign-off run's parasitics (`HOLD_CLASSES_SIGNOFF`) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-handoff` | Reads every hand-off view back against the netlist and the kit, one PASS or FAIL line a view (`HANDOFF_CHECK_DIR` names another folder); `check-handoff-faults` shows it failing on a damaged copy |
| `make top-eco-hold`, `make top-eco-ndr` | The top's hold, setup and slew ECO from a sign-off run's own slack (`ECO_HOLD_INPUT=6_1_fill.odb` for a further round), and the route of the markers it leaves |
| `make signoff` | Both levels from a clean checkout to GDS, each level's ECO from a timing-only sign-off run (the top's in a second round when a timing-only sign-off of the first round fails its slack or electrical check), the hand-off views, `signoff run --record` at both levels, then the own scripts (`check-sims`, `check-measure`, `check-handoff`, `check-scan-en`). Several hours. Each finished stage leaves a stamp with its commit in `build/stamps`, so a run that was stopped continues in the same build folder with the same command; stamps of another commit or of a changed work tree stop it. |

`build/` holds every result and may be a link to a cache folder. runs/ keeps
the table of runs (runs/runs.rst), a record of each run that decided
something, and the figures that the sign-off runs of the build of 12c9e44
recorded (runs/signoff.csv; the slice's are from its sign-off run of the
build of 9a4148b).
