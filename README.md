# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed top of the release build after its second hold ECO round](runs/gse_final.png)

The design is not signed off. The slice is, with SIGNOFF PASS; the top is
not. The top's own sign-off run ends OPEN, on the mutant bar alone, but flat
timing across both levels misses hold by up to 40.8 ps at the spine
registers that take the slices' outputs, which the top's run reads through
slice views that are wrong there. The fix of those views (065604c) has not
been through a routed top yet.

The figures below come from the release build: one `make signoff` from a
clean clone of ec78e7f with an empty build folder and an empty HOME, at 12
threads (runs/release.rst). Its first ECO round left the top at -5.1 ps of
hold on 51 `s_axis` inputs. A second round was then made by hand on a copy
of that build at bf904ef, with the ECO settings of 9c64905 (up to 8 buffers
an endpoint, where the build had 3), and the top was signed off, handed off
and checked again there. Top figures name the round they come from. Since
9c64905, `make signoff` makes that second round itself when the first leaves
endpoints outside its margins. The commits after bf904ef change the view
script (065604c, f624828), documents and records.

- The slice on the frozen outline (176.219 x 118.977 um): SIGNOFF PASS,
  setup +2.9 ps, hold +8.8 ps, worst slew 0.256 ns, IR drop 0.511%, DRC and
  LVS clean (release build).
- The top after the second ECO round: SIGNOFF OPEN, open only on mutants
  (23 of 30 against 26). Setup +4.1 ps (SS), hold +1.9 ps (FF), port skew
  43.8 ps, clock-pin slew 39.0 ps, no signal pin over the slew limit, IR
  drop 1.520% (VDD) and 1.445% (VSS) fed at the bumps, routing, DRC and LVS
  clean. In the release build's first round it failed on that hold miss and
  on a pending row left with nothing under it.
- Flat timing (`make check-flat-timing`, both netlists, each slice copy from
  its own SPEF), second round: shift passes at SS and FF; func and mbist
  miss hold by 40.8 ps (SS, 142 endpoints) and 28.9 ps (FF, 165 endpoints)
  at the spine's `merged` registers and the ingress's return registers, all
  fed by slice outputs. The slice views
  counted the slice SDC's 30 fF output load into every clock-to-output arc,
  about 80 ps at SS on the spine's light loads, so the top's flow, its ECO
  and its sign-off all read these paths as met (runs/release.rst).
- Memory test, scan shift and four-state reset on the final netlists, the
  IR sum across the levels, the outline, the SLVT share and the hand-off
  read-back pass on the second round (see the table).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1286 | `+test=sustained`, bench of 082a479; sign-off bench of the release build |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 | `+test=sample_sustained`, same |
| Memory test, all 72 macros | <= 50,000 cycles | 2,560 (RTL) | `+test=mbist`, same |
| Slice cells (synthesis) | about 26,000 planned | 48,931 | slice sign-off, release build of ec78e7f |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,555 | top sign-off, release build |
| Slice die area | <= 20,967 um2 | 20,966 um2 (176.219 x 118.977 um) | slice sign-off and `make check-outline`, release build |
| Top die area | <= 179,257 um2 | 179,256 um2 (560.736 x 319.680 um) | top sign-off and `make check-outline`, release build |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 | slice sign-off, release build (runs/mutants.rst) |
| Mutants, top | 85% / 70% | 23 of 30 (open), 18 of 20; 4, 7 and 13 proved equivalent at the normalizer (`make check-norm-equiv`) | top sign-off, second ECO round (bf904ef) on the release build |
| Slice setup, extracted, SS | >= 0 | +2.9 ps | slice sign-off, release build |
| Slice hold, extracted, all corners | >= 0 | +8.8 ps (FF) | same |
| Slice signal slew | <= 320 ps | 256 ps (SS), none over | same |
| Slice port skew, SS | <= 44.4 ps | 19.8 ps | same |
| Slice IR drop | <= 0.6% (the slice's share) | 0.511% | same |
| Slice routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.4 mW (memory model an estimate) | same |
| Top setup, extracted, SS | >= 0 | +4.1 ps | top sign-off, second ECO round (bf904ef) on the release build |
| Top hold, extracted | >= 0 | +1.9 ps (FF); -5.1 ps on 51 inputs after the first round | same; release build |
| Top port skew and clock-pin slew, every corner | <= 44.4 ps, <= 60 ps | 43.8 ps, 39.0 ps | top sign-off, second ECO round |
| Top signal slew | <= 320 ps | 299 ps (SS), none over | same |
| Top IR drop, fed at the bumps | <= 1.8% (the top's share) | 1.520% VDD, 1.445% VSS | same |
| Top routing, DRC, LVS | clean | clean (DRC on its judged rules) | same |
| Top power, sustained run, TT | none | 640.8 mW | same |
| Top global-route overflow | 0 | 0 | release build (runs/release.rst) |
| IR drop summed across levels, 1.25 times the workload | <= 3.0% | 2.539% (VDD), 2.363% (VSS) | `make check-ir-levels`, second ECO round; maps in runs/ir/ |
| Flat timing, both levels, 3 modes at SS and FF | >= 0 | setup +2.9 ps (func, SS); shift passes; func and mbist miss hold by 40.8 ps (SS, 142 endpoints) and 28.9 ps (FF, 165) on slice outputs into the top (open) | `make check-flat-timing`, second ECO round |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | slice sign-off, release build |
| Top lines and branches covered | >= 90% | 100%, 99.8% | top sign-off, second ECO round |
| Memory test on the final netlists of both levels, 72 macros | <= 50,000 cycles | 2,526 | `make check-sims`, second ECO round |
| Scan shift and four-state reset, final netlists of both levels | every bit, no unknown control output | pass, pass | same |
| SLVT share | <= 25% | slice 11.2%, top 14.6% | `make check-slvt`, second ECO round |
| Hand-off views read back | every view | every view of both levels PASS | `make check-handoff`, second ECO round |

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
  writes them out self-contained, with the SPEF of each corner.
- Floorplan, pins, macros, power grid, scan, clock trees, routing and GDS at
  both levels, as scripts in flow/, with ECO stages on the routed database
  (`make slice-eco`, `make top-eco-hold`, `make top-eco-ndr`).
- The slice: SIGNOFF PASS on the frozen outline (release build).
- Every check of the top's own sign-off but mutants, after the second ECO
  round: slack in every mode and corner, electrical, clocks, IR drop,
  routing, DRC, LVS.
- `make signoff` carries on from its stamps after a stop, and makes a second
  ECO round on the top when the first leaves endpoints outside its margins.
- Clock-gate and bundled-data rules on the RTL under the bench's runs
  (`make check-rtl-rules`, in CI).

## Open

Each sign-off failure has a row in signoff/pending with its figure.

- Flat timing: hold at the spine's `merged` registers, -40.8 ps at SS and
  -28.9 ps at FF in func and mbist. Cause: the views' clock-to-output arcs
  held the slice SDC's 30 fF output load. Since 065604c the views leave it
  out; the top must be built again on them. That build, one `make signoff`
  of f624828 in a clean clone (/var/cache/rel4 on the build machine, 12
  threads), was started at 10:58 UTC. Its slice was built by 12:07 (4 ECO
  swaps, as in the release build), and its slice views give `dr_data[96]`
  365.6 ps at SS where the release build's gave 445.4 ps; its slice
  sign-off and the top were still running when this README was written. Its
  stamps let the same command carry it on.
- The delivered hand-off views (the second ECO round's) were written before
  that fix: the slice's and the top's clock-to-output arcs carry their SDC's
  30 fF output load, so they read late (about 60 to 80 ps at SS on light
  loads), and the top's `clk` min clock-tree arc is taken at slice 2's clock
  pin (304.3 ps at SS) instead of the earliest register behind it (530.0
  ps); f624828 fixes the script.
- Top mutants below the bar (23 of 30 against 26): the survivors are proved
  equivalent, equivalent at the ports, or breach only internal design rules
  that the sign-off bench may not look at (runs/mutants.rst).
- The release figures are not from one `make signoff`: the top's second ECO
  round was made by hand at bf904ef on a copy of the release build. A clean
  build at a commit with both fixes is the release run still to be made;
  there is no release tag.
- The hold ECO reads sign-off's func mode only; shift and mbist passed in
  the second round's sign-off.
- The lock comparison of `signoff run` was not applicable in the release
  clone, which has no locked limits beside it. `signoff lock` in the work
  tree at the commit of this README gave LOCK PASS (no locked file missing
  or changed).

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD, KLayout and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make -j3 --output-sync=target ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels; the normalizer equivalence proofs for mutants 4, 7 and 13 (`make check-norm-equiv`) and their failing demo on two non-equivalent patches (`make check-norm-equiv-fault`); the clock-gate and bundled-data rules bound into the RTL under the bench's runs (`make check-rtl-rules`) and their failing demo on a damaged copy (`make check-rtl-rules-fault`); the timing views' derate, clock-limit and clock-tree corrections on a small Liberty file and a damaged one (`make check-view-deltas`). The checks run side by side; clean-clone dry runs with an empty HOME took 19.0 minutes (abac8d2) and 21.9 minutes (80e06ac, with the RTL rules) on a machine that was building the slice, 19.4 minutes (d16ea98) while the top's ECO routed with 10 threads, 16.7 minutes (d7bc69b) on an idle machine, 23.5 minutes (c1afe3b) while a release build routed the slice with 12 threads, 18.4 minutes (ec78e7f) while the release build placed and routed the slice with 12 threads, and 16.0 minutes (f624828) beside a slice build at low priority. A dry run of 065604c failed on a time-out of the normalizer sweep (300 s) while two 12-thread runs took the machine; the check counts a time-out as a failure. `make ci` runs the same checks one after another. |
| `make bench` | Builds and runs the testbench on its own |
| `make slice-place`, `make top-place` | The flow of each level through placement |
| `make slice-views` | The slice's abstract and per-corner Liberty for the top |
| `make top-congestion`, `make top-images` | The top's global-route congestion map and layout pictures |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-handoff` | Reads every hand-off view back against the netlist and the kit, one PASS or FAIL line a view (`HANDOFF_CHECK_DIR` names another folder); `check-handoff-faults` shows it failing on a damaged copy |
| `make top-eco-hold`, `make top-eco-ndr` | The top's hold, setup and slew ECO from a sign-off run's own slack (`ECO_HOLD_INPUT=6_1_fill.odb` for a further round), and the route of the markers it leaves |
| `make signoff` | Both levels from a clean checkout to GDS, each level's ECO from a timing-only sign-off run (the top's in a second round when the first leaves endpoints outside its margins), the hand-off views, `signoff run --record` at both levels, then the own scripts (`check-sims`, `check-measure`, `check-handoff`). Several hours. Each finished stage leaves a stamp with its commit in `build/stamps`, so a run that was stopped continues in the same build folder with the same command; stamps of another commit or of a changed work tree stop it. |

`build/` holds every result and may be a link to a cache folder. runs/ keeps
the table of runs (runs/runs.rst) and a record of each run that decided
something.
