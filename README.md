# Antsirabe-GSE: grid-sample engine

The grid-sample engine warps and splats 16x16 output tiles from 32x32 source
windows along per-pixel flow records, for the frame-interpolation unit of a
video accelerator. It takes 512-bit AXI4-Stream tiles, samples (bilinear, two
frames, occlusion-mask blend) or splats (softmax weights, accumulation with
same-entry forwarding) one pixel per cycle in each slice, normalizes, and
returns 256-bit beats of eight pixels. A register ring on its own 100 MHz clock
configures it. It is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as six
hardened slices (`gse_slice`, 12 SRAMs each) about a spine (`gse`).

![routed top of the build of 05b53a4](runs/gse_final.png)

Release 1.0 (doc/release.rst) is the release build of commit f624828; the
repository keeps no tags, so each release is named by its commit.

Build of 12c9e44 (runs/release.rst, "Build of 12c9e44"; later commits
change only records): the slice SIGNOFF PASS (its stages taken from the
build of 9a4148b, whose slice inputs are the same), the top SIGNOFF OPEN
with 27 checks passed and only the mutants `tool:` row open: setup +1.4 ps
(SS), hold +2.1 ps (FF), port skew 28.8 ps, clock-pin slew 28.3 ps, IR drop
1.517%, 638.2 mW at TT, DRC and LVS clean, gate-level runs passed. The own
scripts of the same build passed: flat timing in all six sessions, the IR
sum across levels, the hand-off read-back and `scan_en` timed to 7,298
slice and 9,470 top endpoints; `make signoff` ends with its verdict step
failing, as it must while the top is OPEN. 12c9e44 moves `s_axis_tready`'s
register beside its pin (runs/top-clock-trunk.rst, "The ready register
beside its pin"); the build of 9450b97 without it failed only that port's
setup (-12.9 ps). CI dry run of 7eadbe1: passed in 40.3 min at nice 15
beside the build. The rest of this section describes the builds before it.

Before that build, the current design differed from the last fully
signed-off build, that of 05b53a4, in its RTL, its constraints and the
top's clock tree:

- ab6e098: the handshake sender (`gse_handshake_send`) is no longer reset
  with its domain. Its request rises only while the acknowledge is low and
  stays high, with its data, until the acknowledge is seen, in reset too, so
  a core reset alone no longer tears the status transfer to the ring. The
  configuration receiver acknowledges no request while the ring is seen in
  reset, which keeps the four-state power-up defined (doc/specification.rst,
  "Reset sequence" and "Outline and RTL freeze"). `make check-rtl-rules`,
  now with the three four-phase rules checked through the sender's reset,
  failed on the resets and config runs before the change and passes after
  it.
- ab6e098 and 9a4148b: the shift mode of both levels leaves `scan_en` free
  with the scan budget as its input delay (4.5 ns at the top on either
  clock, 5.0 ns in the slice), so it times `scan_en` from its port to every
  scan enable and clock-gate test enable; setup from `scan_en` across the
  two clocks is bounded by one shift period (doc/constraints.rst,
  Exceptions). `make check-scan-en-early` (CI) and `make check-scan-en`
  (whole build) show every endpoint of `scan_en` timed for setup and hold,
  and `make check-scan-en-fault` fails on a shift mode that holds it.
- 2e1d445: the top's clock trunk moves every clock gate to the centre of
  its registers before it gives the gate a tap (below).
- Since 05b53a4 and before these: the trunk clock of the top with late
  branches and the kit's HB hold cells (specification, "Clock tree of the
  top"; runs/top-clock-trunk.rst), early Liberty views for hold beside the
  late ones (doc/integration.rst), the hold ECO reading every mode
  (runs/eco-modes.rst) and the CI order.

The build of 9a4148b (runs/release.rst, "Build of 9a4148b"), one `make
signoff` from a clean clone with an empty HOME at 12 threads, started at
02:08 UTC on 2026-12-28 and was stopped at 05:09, at the top's ECO:

- The slice: SIGNOFF PASS (27 passed), setup +2.9 ps, hold +8.8 ps (FF),
  worst slew 0.256 ns, port skew 19.8 ps in func at SS, IR drop 0.511%,
  100.3 mW on the sustained run at TT, DRC and LVS clean, mutants 28 of 30
  and 19 of 20. Its shift mode times `scan_en` to 7,298 endpoints, with
  4.27 ns of setup slack at SS.
- The top was routed, and its timing-only sign-off before the ECO failed:
  port skew 101.5 ps at SS (limit 44.4), `s_axis_tready` setup -112.9 ps,
  hold -30.0 ps at FF on 515 `s_axis` inputs, setup -5.3 ps on five, and
  four pins over the slew limit (0.354 ns). The cause is the tree, not the
  changes of this job: the ingress entry and skid gates stood 200 um from
  their registers, joined the middle column's tap and held it about 100 ps
  late. Its shift mode timed `scan_en` to 9,470 endpoints and met setup and
  hold on all of them (the only shift misses are the same `s_axis` holds).
- With the gates moved (2e1d445), the same placement ends global route at
  -48.1 ps setup on `s_axis_tready` and -1.8 ps hold with 2,824 hold cells,
  against -122.1 ps, -21.4 ps and 3,046 as built. Routed, its timing-only
  sign-off before any ECO passes clocks (port skew 29.7 ps at SS, 22.1 ps at
  FF, clock-pin slew 27.0 ps) and misses setup by 15.0 ps on 117 `s_axis`
  inputs and 12.9 ps on `s_axis_tready`, hold by 2.3 ps on three endpoints
  and slew on two pins (runs/top-clock-trunk.rst). No ECO has run on it.
  The ready register stands 224 um from its pin, because it also feeds the
  ingress control.

The figures below are those of the build of 05b53a4 unless a row names
9a4148b: its RTL has the old handshake sender and its shift mode holds
`scan_en`, so it does not stand for the current design. In it the slice
was SIGNOFF PASS and the top SIGNOFF OPEN on the mutants `tool:` row
alone:

- The slice on the frozen outline (176.219 x 118.977 um): SIGNOFF PASS,
  setup +2.9 ps, hold +8.8 ps, worst slew 0.256 ns, IR drop 0.511%, DRC and
  LVS clean.
- The top: setup +0.9 ps (SS), hold +2.2 ps (FF), worst slew 0.296 ns,
  port skew 40.1 ps, clock-pin slew 33.7 ps, IR drop 1.519% (VDD) and
  1.445% (VSS) fed at the bumps, routing, DRC and LVS clean; mutants 23 of
  30 against 26 (open, `tool:` row).
- The own scripts of the same build all pass: flat timing across both
  levels (`make check-flat-timing`, FLAT TIMING PASS in all six sessions,
  setup +0.9 ps at SS, hold +2.2 ps at FF, every driver annotated), the IR
  sum across the levels (2.538% VDD, 2.363% VSS at 1.25 times the workload),
  the memory test (2,526 cycles), scan shift and four-state reset on the
  final netlists, the outline, the SLVT share and the hand-off read-back.
  `make signoff` then ends with its verdict step failing, as it must while
  the top is not SIGNOFF PASS ("gse is not signed off").

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Splat rate, 6 slices | >= 1200 px/kcycle | 1287 (1286 in the build of 05b53a4) | `+test=sustained`: five tiles a slice in round-robin, from the first cycle at which every slice has delivered an output tile to the last output pixel; the slice's sign-off bench in the build of 9a4148b |
| Sample rate, 6 slices | >= 1200 px/kcycle | 1497 (1497) | `+test=sample_sustained`, the same window; same |
| Memory test, all 72 macros | <= 50,000 cycles | 2,560 (RTL) | `+test=mbist`, same, and the build of 05b53a4 |
| Slice cells (synthesis) | about 26,000 planned | 48,931 | slice sign-off, builds of 05b53a4 and 9a4148b |
| Top cells (synthesis) | about 16,000 planned, size bound 48,000 | 45,555 (42,717 without buffers and ties) | top sign-off, same build |
| Slice die area | <= 20,967 um2 | 20,966 um2 (176.219 x 118.977 um) | slice sign-off and `make check-outline`, same build |
| Top die area | <= 179,257 um2 | 179,256 um2 (560.736 x 319.680 um) | top sign-off and `make check-outline`, same build |
| Mutants, slice | 85% / 70% | 28 of 30, 19 of 20 | slice sign-off, same build (runs/mutants.rst) |
| Mutants, top | 85% / 70% | 23 of 30 (open), 18 of 20; 4, 7 and 13 proved equivalent at the normalizer (`make check-norm-equiv`) | top sign-off, same build |
| Slice setup, extracted, SS | >= 0 | +2.9 ps | slice sign-off, builds of 05b53a4 and 9a4148b (the slice rows below hold for both) |
| Slice hold, extracted, all corners | >= 0 | +8.8 ps (FF) | same |
| Slice signal slew | <= 320 ps | 256 ps (SS), none over | same |
| Slice port skew, SS | <= 44.4 ps | 19.8 ps (func; in shift, whose registers all take `scan_en` in 9a4148b, 47.1 ps against 500) | same |
| Slice IR drop | <= 0.6% (the slice's share) | 0.511% | same |
| Slice routing, DRC, LVS, equivalence, gate-level runs, crossings | clean | clean | same |
| Slice power, sustained splat run, TT | none | 100.4 mW (memory model an estimate); 100.3 mW in the build of 9a4148b | same |
| Top setup, extracted, SS | >= 0 | +0.9 ps | top sign-off, same build |
| Top hold, extracted | >= 0 | +2.2 ps (FF) | same |
| Top port skew and clock-pin slew, every corner | <= 44.4 ps, <= 60 ps | 40.1 ps (SS), 33.7 ps | same |
| Top signal slew | <= 320 ps | 296 ps (SS), none over | same |
| Top IR drop, fed at the bumps | <= 1.8% (the top's share) | 1.519% VDD, 1.445% VSS | same |
| Top routing, DRC, LVS | clean | clean (DRC on its judged rules) | same |
| Top power, sustained run, TT | none | 640.2 mW | same |
| Top global-route overflow | 0 | 0 | same build (runs/release.rst) |
| IR drop summed across levels, 1.25 times the workload | <= 3.0% | 2.538% (VDD), 2.363% (VSS) | `make check-ir-levels`, same build; maps in runs/ir/ |
| Flat timing, both levels, 3 modes at SS and FF | >= 0 | pass in all six sessions: setup +0.9 ps (func and mbist, SS), hold +2.2 ps (func and mbist, FF) | `make check-flat-timing`, same build |
| Slice lines and branches covered | >= 90% | 100%, 99.6% | slice sign-off, same build |
| Top lines and branches covered | >= 90% | 100%, 99.8% | top sign-off, same build |
| Memory test on the final netlists of both levels, 72 macros | <= 50,000 cycles | 2,526 | `make check-sims`, same build |
| Scan shift and four-state reset, final netlists of both levels | every bit, no unknown control output | pass, pass | same |
| SLVT share | <= 25% | slice 11.2%, top 10.5% | `make check-slvt`, same build |
| Hand-off views read back | every view | every view of both levels PASS | `make check-handoff`, same build |

NUM_SLICES is 6 because six slices come nearest the planned 224,000 cells
(338,749 with slices of 48,857 cells); the slice is far from its planned
26,000 cells (runs/synthesis-first.rst).

## Closed

- Specification (doc/specification.rst), interface (doc/interface.rst),
  constraints (doc/constraints.rst), integration notes (doc/integration.rst),
  the review table (doc/design_review.rst) and the release note
  (doc/release.rst).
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
- The slice: SIGNOFF PASS on the frozen outline.
- Every check of the top's own sign-off but mutants, in the build of
  05b53a4: slack in every mode and corner, electrical (no pin over the slew
  limit, worst 0.296 ns), clocks, IR drop, routing, DRC, LVS, the levels
  check against the slice's verdict.
- The top's slew pin of release 1.0 (`place13948/A`, 0.354 ns): the build of
  05b53a4 has no pin over the limit after one ECO round (runs/release.rst).
- Slice views without the SDC's output load and driving cell in their arcs,
  and top views whose clock-tree arcs count a slice's registers through its
  view; the release build's top was built, repaired and signed off on them.
- `make signoff` carries on from its stamps after a stop.
- Flat timing across both levels: the hold misses of release 1.0 from slice
  2 into the spine (-3.1 ps at FF) are gone in the build of 05b53a4, whose
  top was repaired against slice views with the early derate of bd1eefd
  (runs/flat-timing.rst).
- Clock-gate and bundled-data rules on the RTL under the bench's runs
  (`make check-rtl-rules`, in CI); the bundled-data rules are the three
  four-phase rules of the sender, checked through its own reset.
- The status and configuration handshakes keep their transfer through a
  reset of either domain (ab6e098), on the RTL under every bench run and in
  a four-state power-up of a generic-gate synthesis of the top.
- `scan_en` timed from its port in the shift mode at both levels, on the
  synthesised netlists in CI and on the routed databases of the build of
  9a4148b before the top's ECO (`make check-scan-en`).
- The interface, specification and integration notes on the ring's frames,
  the configuration that a tile takes, the status lag (16 ring cycles, 40
  after a reset; a lag monitor bound into the RTL bench measured at most
  8.7), the clocks' phase and rates, `scan_out` and the rate window.
- The hold endpoints of the routed top by class (`make top-hold-classes`,
  runs/top-clock-trunk.rst), on a build of 16214de.
- Releases named by commit, since the repository keeps no tags.

## Open

Each sign-off failure has a row in signoff/pending with its figure.

- The figures tables below still name the build of 05b53a4; the build
  of 12c9e44 above supersedes them for the current design (runs/release.rst).
- Top mutants below the bar (23 of 30 against 26): the survivors are proved
  equivalent by the project's own check, equivalent at the ports, or breach
  only internal design rules that the sign-off bench may not look at. The
  tool replaces an equivalent mutant only on its own proof, which runs on
  the whole flattened top under a 20 s CPU limit that patience does not
  raise (the same limit at patience 4 and 60, and again under signoff
  1.6d), and decides none of them. The
  pending row is a `tool:` row; `make check-norm-equiv` (mutants 4, 7 and
  13) and `make check-rtl-rules` (10 and 25) stand in. A bench check of the
  outputs at falling clock edges was tried for mutant 10 and caught nothing
  (runs/mutants.rst).
- Release 1.1 has not been built. Its targets for the top (at most 4,000
  hold cells from the flow's repairs and the ECO together, and cells, area
  and the spine's power down with them) stand on the tree step and global
  route alone (2,167 hold cells, runs/top-clock-trunk.rst).
- The hold ECO now reads every mode (runs/eco-modes.rst); it has run dry on
  a routed top, and its routed result has not been signed off (the build of
  9a4148b was stopped as its ECO started). The build of
  05b53a4 used the func-only ECO; shift and mbist pass in its sign-off.
- CI took 632 s at the last landing. Clean-clone dry runs took 787 s
  beside an 11-thread build, 724 s (7e3f861) beside a 4-thread ECO run and
  1,029 s (9a4148b, with the `scan_en` checks) at nice 10 beside a
  12-thread build, and 2,008 s (cabe99e) at nice 10 beside a 12-thread
  detailed route and a flat-timing run; no idle run has been timed.
- The top's early Liberty views have only been written by the code that
  wrote the slice's. The build of 05b53a4 delivered late views alone, whose
  clock-to-output arcs need an early derate of at most 0.67 for hold (the
  early arrival at the top's outputs is as low as 0.706 of the late one at
  FF in release 1.0).
- Review rows C1, C2, C3, C6, C7 and C9 of the clock plan wait in part
  for the release build of 1.1 (doc/design_review.rst).
- The lock comparison of `signoff run` was not applicable in the release
  clone, which has no locked limits beside it. `signoff lock` in the work
  tree at the commit of this README gave LOCK PASS (no locked file missing or changed).

## Use

Required tools, all on the `chip` machine: Verilator 5, Icarus Verilog, Python 3, Yosys with
read_slang, OpenROAD, KLayout and OpenROAD-flow-scripts in `/opt/orfs/flow`, and the
machine's `signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make -j3 --output-sync=target ci` | The test command (CI runs it): lock, design, bench, coverage and mutants at both levels; the slice through global placement with the flow sanity and floorplan rule checks and their damaged inputs; the early sign-off checks of both levels; the normalizer equivalence proofs for mutants 4, 7 and 13 (`make check-norm-equiv`) and their failing demo on two non-equivalent patches (`make check-norm-equiv-fault`); the clock-gate and bundled-data rules bound into the RTL under the bench's runs (`make check-rtl-rules`) and their failing demo on a damaged copy (`make check-rtl-rules-fault`); `scan_en` timed in the shift mode on the slice's placement and the top's netlist (`make check-scan-en-early`) and the check failing on a held `scan_en` (`make check-scan-en-fault`); the timing views' derate, clock-limit and clock-tree corrections on a small Liberty file and a damaged one, and the bound on the top's early derate on the views on good and bad figures (`make check-view-deltas`). The checks run side by side; clean-clone dry runs with an empty HOME took 19.0 minutes (abac8d2) and 21.9 minutes (80e06ac, with the RTL rules) on a machine that was building the slice, 19.4 minutes (d16ea98) while the top's ECO routed with 10 threads, 16.7 minutes (d7bc69b) on an idle machine, 23.5 minutes (c1afe3b) while a release build routed the slice with 12 threads, 18.4 minutes (ec78e7f) while the release build placed and routed the slice with 12 threads, 16.0 minutes (f624828) beside a slice build at low priority, 20.6 minutes (62f6712) on an idle machine, 27.5 minutes (00371a7) at nice 5 beside a 12-thread release build, 13.1 minutes (the changes of 22baa91 on 16214de) at nice 10 beside an 11-thread build, 17.2 minutes (9a4148b) at nice 10 beside a 12-thread build, and 33.5 minutes (cabe99e) at nice 10 beside a 12-thread detailed route and a flat-timing run. A dry run of 065604c failed on a time-out of the normalizer sweep (300 s) while two 12-thread runs took the machine; the check counts a time-out as a failure. `make ci` runs the same checks one after another. |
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
the table of runs (runs/runs.rst) and a record of each run that decided
something.
