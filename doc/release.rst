Release notes
=============

Build of 12c9e44
----------------

The latest build is that of commit 12c9e44 (runs/release.rst, "Build of
12c9e44"); the README gives its figures against the targets. It is not a
release: it took the slice's flow, views and sign-off and the top's stages
up to I/O placement from the build of 9a4148b, whose inputs for them are
the same, and ran the top from global placement through its ECO, sign-off,
hand-off views and the own scripts. The slice has SIGNOFF PASS. The top's
sign-off reads SIGNOFF OPEN with 27 checks passed: only mutants is open,
whose pending row is a ``tool:`` row (runs/mutants.rst). The own scripts
pass on the final layouts and netlists of both levels.

Against the build of 05b53a4 below, 12c9e44 carries the handshake sender
that keeps its transfer through its own reset, the shift mode that times
``scan_en`` from its port (doc/constraints.rst, Exceptions), the top's clock
trunk with each clock gate at the centre of its registers, early Liberty
views for hold beside the late ones (doc/integration.rst), the hold ECO
reading every mode, and ``s_axis_tready``'s register beside its pin.

Open items of this build: the top's mutants (``tool:`` row), the top's
early Liberty views read back but used by no other level, the memory
macros' typical-only timing views and the memory power model.

Build of 05b53a4
----------------

The latest build from an empty build folder is that of commit 05b53a4:
one ``make signoff`` from a clean clone with an empty HOME, at 12 threads,
carried on from its stamps after one stop (runs/release.rst, "Build of
05b53a4"). 05b53a4 differs from release 1.0 by the top's second ECO round
(62f6712), an early cell-delay derate of 0.88 that the top's constraints put
on the slice views together with the check of that derate in each view
session, the memory macros' clock pins in the slice's clock-tree arcs
(bd1eefd), and the removal of the ``gse:electrical`` pending row.

The slice has SIGNOFF PASS with the figures of release 1.0. The top's
sign-off reads SIGNOFF OPEN: every check passes but mutants, whose pending
row is a ``tool:`` row (runs/mutants.rst). Against release 1.0 the top's
slew pin is gone and flat timing passes in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gse_slice``
     - ``gse``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants, ``tool:`` row)
   * - Cells placed, cell area
     - 55,556, 7,625 um2 and 4,154 um2 of memory macros
     - 65,819, 9,108 um2, with six slices
   * - Setup, SS
     - +2.9 ps
     - +0.9 ps
   * - Hold, worst corner
     - +8.8 ps (FF)
     - +2.2 ps (FF)
   * - Signal slew, worst corner (limit 320 ps)
     - 256 ps
     - 296 ps, none over
   * - Port skew, SS (limit 44.4 ps); clock-pin slew (limit 60 ps)
     - 19.8 ps
     - 40.1 ps; 33.7 ps
   * - IR drop, VDD / VSS (shares 0.6% and 1.8%)
     - 0.511% / 0.445%
     - 1.519% / 1.445%, fed at the bumps
   * - Power, sustained run, TT (memory model an estimate)
     - 100.4 mW
     - 640.2 mW
   * - Mutants caught, all modules / control (bars 85% and 70%)
     - 28 of 30 / 19 of 20
     - 23 of 30 (open) / 18 of 20

The project's own scripts on the final layouts and netlists of both levels
(``make -k own-checks`` within ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift, both levels (``make check-sims``)
     - pass: 2 and 14 chains, longest 9,234 flops; fails on a damaged netlist
   * - Four-state reset, both levels
     - pass
   * - Memory test on the final netlists, 72 macros
     - pass in 2,526 cycles; fails with planted faults
   * - Outline (``make check-outline``)
     - pass at both levels
   * - SLVT share (limit 25%)
     - 11.21% (slice), 10.46% (top)
   * - IR drop summed across the levels at 1.25 times the workload (3.0%)
     - 2.538% (VDD), 2.363% (VSS); maps per rail in runs/ir/
   * - Flat timing, three modes at SS and FF
     - FLAT TIMING PASS in all six sessions: setup +0.9 ps (SS), hold +2.2 ps
       (FF), no failing endpoint
   * - Hand-off views read back (``make check-handoff``)
     - HANDOFF PASS all views

``make signoff`` ends with its verdict step failing ("gse is not signed
off"), since the top's verdict is SIGNOFF OPEN and not SIGNOFF PASS.

Open items of this build: the top's mutants (``tool:`` row), the hold ECO
reading sign-off's func mode only, the top's own Liberty views with late-only
clock-to-output arcs (doc/integration.rst, Known limits), the memory macros'
typical-only timing views and the memory power model.

Release 1.0
-----------

Release 1.0 of the grid-sample engine is the design of commit f624828, as
built by one ``make signoff`` from a clean clone of that commit with an empty
build folder (the release build of f624828, runs/release.rst). The
repository keeps no tags, so the release is named by its commit. Its record
landed in commit c38bd8b, and the commits between f624828 and c38bd8b change
only documents and records (``git diff --stat f624828 c38bd8b`` lists no file
under rtl/, tb/, model/, flow/, constraints/, checks/, signoff/ other than
signoff/pending, tests/ or the Makefiles).

Release 1.0 is not signed off. The slice ``gse_slice`` is signed off
(SIGNOFF PASS). The top ``gse`` ended with SIGNOFF FAIL on one pin over the
slew limit, with the mutant bar open; every other check of the top passed,
slack in every mode and corner among them. The slew pin was then added to
signoff/pending (``gse:electrical``), so the same run at the tag reads
SIGNOFF OPEN. Flat timing across both levels misses hold at FF by up to
3.1 ps on three paths from slice 2 into the spine. The release goes on from
the routed databases of that build, which are the best made so far:
the top of the ec78e7f build, whose sign-off ended OPEN after a second ECO
round made by hand, was built on slice views whose clock-to-output arcs held
the slice SDC's output load, and flat timing across both of its levels missed
hold by up to 40.8 ps (runs/release.rst).

Contents
~~~~~~~~

- The specification, interface, timing constraints, integration notes and
  design review (doc/).
- The RTL of the slice ``gse_slice`` and the top ``gse`` (rtl/), frozen at
  c71e9fa with the one change named in the specification (Outline and RTL
  freeze).
- The bit-exact reference model and the self-checking testbench (model/,
  tb/), and the sign-off configuration of both levels (signoff/).
- The constraints of each mode, func, shift and mbist, for both levels
  (constraints/).
- The flow of both levels in OpenROAD-flow-scripts with the project's hook
  scripts (flow/): floorplan, pins, power grid, scan stitching, clock trees,
  port balance, routing, the ECO stages on the routed databases, the
  partition views and the hand-off.
- The project's own checks (checks/, tests/): scan shift, four-state reset and
  memory test on the final netlists, outline, SLVT share, IR sum and maps per
  rail, flat timing across both levels, hand-off read-back, normalizer
  equivalence and the clock-gate and bundled-data rules.
- The run records (runs/), with the layout pictures and IR maps of the
  release build.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at
each corner and SDC for each mode, for both levels) are build results and
are not kept in the repository: ``make signoff`` writes them into
``build/handoff``, and doc/integration.rst describes them.

Figures of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the release build of f624828 (runs/release.rst; the
README gives each against its target).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gse_slice``
     - ``gse``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical); mutants open
   * - Die
     - 176.219 x 118.977 um, 20,966 um2
     - 560.736 x 319.680 um, 179,256 um2
   * - Cells placed, cell area
     - 55,556, 7,625 um2 and 4,154 um2 of memory macros
     - 69,421, 9,387 um2, with six slices
   * - Setup, SS
     - +2.9 ps
     - +1.8 ps
   * - Hold, worst corner
     - +8.8 ps (FF)
     - +0.6 ps (FF)
   * - Signal slew, SS (limit 320 ps)
     - 256 ps
     - 354 ps at one pin (fail)
   * - Port skew, SS (limit 44.4 ps)
     - 19.8 ps
     - 41.9 ps
   * - IR drop, VDD / VSS (shares 0.6% and 1.8%)
     - 0.511% / 0.445%
     - 1.520% / 1.446%, fed at the bumps
   * - Power, sustained run, TT (memory model an estimate)
     - 100.4 mW
     - 641.4 mW
   * - Mutants caught, all modules / control (bars 85% and 70%)
     - 28 of 30 / 19 of 20
     - 23 of 30 (open) / 18 of 20

The project's own scripts on the final layouts and netlists of both levels:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift, both levels (``make check-sims``)
     - pass: 2 and 14 chains, longest 9,234 flops
   * - Four-state reset, both levels
     - pass
   * - Memory test on the final netlists, 72 macros
     - pass in 2,526 cycles; fails with planted faults
   * - Outline (``make check-outline``)
     - pass at both levels
   * - SLVT share (limit 25%)
     - 11.21% (slice), 9.49% (top)
   * - IR drop summed across the levels at 1.25 times the workload (3.0%)
     - 2.539% (VDD), 2.364% (VSS); maps per rail in runs/ir/
   * - Flat timing, three modes at SS and FF
     - fail: hold at FF in func and mbist, -3.1 ps on 3 endpoints
   * - Hand-off views read back (``make check-handoff``)
     - HANDOFF PASS all views (24 views)

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each is listed in signoff/pending, the README and the integration notes
(Known limits).

- Top signal slew: ``place13948/A`` at 0.354 ns (SS), 0.341 ns (TT) and
  0.336 ns (FF) against 0.32 ns, on a slice input net that the flow keeps
  from repair and that the top's ECO route loaded with coupling (35.3 to
  40.7 fF). The release build's ECO made no second round, because its own
  estimate did not cover the net.
- Top mutants: 23 of 30 caught against 26. Mutants 4, 7 and 13 are proved
  equivalent at the normalizer, 23 and 24 are equivalent at the ports, and
  10 and 25 breach the clock-gate and bundled-data rules without changing a
  port (runs/mutants.rst).
- Flat timing: hold at FF in func and mbist, -3.1, -1.3 and -0.7 ps on three
  paths from slice 2 into the upper drain spine, which the top's sign-off
  reads at +7.2 to +9.9 ps through the slice's fast view.
- The slice's clock-tree arcs leave out the memory macros' clock pins.
- The hold ECO reads sign-off's func mode only.
- The memory macros have timing views at the typical corner only, and every
  power and IR figure rests on the memory power model.
- The lock comparison of ``signoff run`` was not applicable in the release
  clone, which has no locked limits beside it; ``signoff lock`` in the work
  tree passes.
