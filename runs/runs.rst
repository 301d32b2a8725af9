Runs
====

One row for each run that decided something. Times are setup at the slow
corner with ideal clocks unless the stage says otherwise; a dash marks a
figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - slice first synthesis
     - before 328c4de
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 48,362
     - -
     - synthesis-first.rst
   * - slice first placement
     - before 328c4de
     - placement
     - -251.6
     - -53,516
     - -
     - -
     - -
     - about 48,000
     - -
     - slice-place.rst
   * - slice placement
     - b6e4a62
     - placement, global route
     - +29.3
     - 0
     - -
     - 0
     - -
     - 48,857 synthesised
     - -
     - slice-place.rst
   * - bench, one normalizer, 8 slices
     - before e31f3a0
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-splat-rate.rst
   * - top first synthesis, two normalizers
     - c4a08d3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 45,607
     - -
     - synthesis-first.rst
   * - top placement
     - b6e4a62
     - placement
     - -208.6
     - -651,924
     - -
     - -
     - -
     - 45,607 synthesised
     - -
     - top-place.rst
   * - top placement
     - 85924df
     - placement
     - -23.5
     - -33.5
     - -
     - -
     - -
     - 45,607 synthesised
     - -
     - top-place.rst
   * - mutants, both levels
     - c4a08d3
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - slice clock tree, hold margin 15 ps
     - 7b3fbdd
     - clock tree (placement parasitics)
     - +2.7
     - -
     - +14.3 ps, 10,342 buffers
     - -
     - -
     - 60,181 placed
     - -
     - slice-cts.rst
   * - slice clock tree, chains by clock gate, hold margin 8 ps
     - 63c5f00
     - clock tree (placement parasitics)
     - +0.4
     - -
     - +7.7 ps, 3,994 buffers
     - -
     - -
     - -
     - -
     - slice-cts.rst
   * - slice sign-off, every check
     - 7b3fbdd
     - GDS, signoff FAIL
     - -24.1 (SS, extracted)
     - -70.9 (ports)
     - +4.3 ps (FF)
     - 0
     - 0
     - 60,631 placed
     - -
     - signoff-slice.rst
   * - top clock tree on placed-slice views
     - c71e9fa
     - clock tree, stopped (RSZ-0060)
     - -
     - -
     - -2,083 ps, 11,298 buffers
     - -
     - -
     - -
     - -
     - top-cts.rst
   * - top clock tree on routed-slice views
     - 7a6a00f
     - clock tree, stopped (RSZ-0060)
     - -
     - -
     - -130 ps, 11,388 buffers
     - -
     - -
     - -
     - -
     - top-cts.rst
   * - slice, registers by their pins, a leaf buffer for each memory
     - 6b168c3
     - placement
     - +18.5
     - 0
     - -
     - -
     - -
     - -
     - -
     - signoff-slice.rst
   * - slice sign-off, second run
     - 6b168c3
     - GDS, signoff FAIL
     - -21.7 (SS, extracted)
     - -97.6
     - +1.4 ps (FF)
     - 0
     - 0
     - 45,595 (buffers and ties aside)
     - -
     - signoff-slice.rst
   * - top routed on the slice of 7b3fbdd
     - 4dd0728
     - GDS, signoff FAIL
     - -4.2 (SS, extracted)
     - -9.9
     - -36.3 ps (FF), 525 input paths
     - 0
     - 1 (M3 spacing)
     - 62,701 placed
     - -
     - top-route.rst, signoff-top.rst
   * - flat timing, top and six slice copies
     - 4dd0728
     - extracted, per mode and corner
     - -59.9 (scan inputs)
     - -
     - -60.0 ps (SS)
     - -
     - -
     - -
     - -
     - flat-timing.rst

   * - slice, write-data select by tile kind
     - 082a479
     - sign-off (slack, clocks, electrical)
     - -2.0 (SS, propagated)
     - -2.0
     - +9.5
     - 0
     - -
     - -
     - -
     - closure-slice.rst
   * - slice, M6 grid at 1.35 um
     - 0c91d8e
     - sign-off (full)
     - +7.1 (SS, propagated)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 45,682
     - 7,562 (cells), 4,154 (macros)
     - closure-slice.rst
   * - top on the slice of 0c91d8e, new grid, port balance
     - d8019bd
     - global route (flow figures, both corners in one session)
     - -188.6 (scan input)
     - -743
     - -51.5
     - 0
     - -
     - -
     - -
     - closure-top.rst
   * - top on the slice of 0c91d8e (topflow_v5), routed
     - d8019bd
     - sign-off (part: no DRC, LVS or function checks)
     - -157.2 (SS, scan input)
     - -357.5 (SS, func)
     - -34.5 (FF)
     - 0
     - -
     - 63,274 placed
     - 8,955 (cells)
     - closure-top.rst
   * - slice with 20% slew and capacitance margin (flow_v6)
     - be947bf
     - sign-off (full, SIGNOFF PASS)
     - +12.8 (SS, propagated)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 54,385 placed
     - 7,542 (cells), 4,154 (macros)
     - closure-slice.rst
   * - top on the slice of be947bf (topflow_v6), M7 over the slices
     - 860aa62
     - sign-off (full, recorded)
     - +0.2 (SS, propagated)
     - 0
     - -5.1 (FF), 174 endpoints
     - 0
     - 0 (judged rules)
     - 61,885
     - 8,800 (cells)
     - closure-top.rst
   * - slice on the frozen outline, swap ECO dropped 14 wires (abac8d2 build)
     - abac8d2
     - sign-off (full)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0 (14 nets open)
     - 55,556 placed
     - 7,625 (cells), 4,154 (macros)
     - closure-slice.rst
   * - the same slice, swap ECO on an unwatched copy
     - 52e3b38 (ECO), abac8d2 (build)
     - sign-off (full, SIGNOFF PASS, recorded)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,556 placed
     - 7,625 (cells), 4,154 (macros)
     - closure-slice.rst
   * - top on the frozen outline, before its hold ECO (abac8d2 build)
     - abac8d2
     - sign-off (full, recorded)
     - -1.1 (SS, propagated), 2 endpoints
     - -1.6
     - -2.3 (FF), 15 endpoints
     - 0
     - 0 (judged rules)
     - 67,996 placed
     - 9,278 (cells)
     - closure-top.rst
   * - top after its hold ECO and marker stage (abac8d2 build, topflow_eco)
     - abac8d2, ECO stages of 6169aaa
     - sign-off (full, recorded)
     - +1.5 (SS, propagated)
     - 0
     - +2.4 (FF)
     - 0
     - 0 (judged rules)
     - 68,084 placed
     - 9,285 (cells)
     - closure-top.rst
   * - top tree step of abac8d2 again, block clock wires at 80 um
     - 0c51c46 (hook), abac8d2 (placement)
     - clock tree (placement parasitics)
     - -23.2 (SS, propagated)
     - -122.4
     - -37.3 (FF)
     - -
     - -
     - -
     - -
     - slice-views.rst
   * - the same, block clock wires out of reach
     - 0c51c46 (hook), abac8d2 (placement)
     - clock tree (placement parasitics)
     - -23.2 (SS, propagated)
     - -122.4
     - -37.3 (FF)
     - -
     - -
     - -
     - -
     - slice-views.rst
   * - slice of the release build (clean clone, 12 threads)
     - ec78e7f
     - sign-off (full, SIGNOFF PASS, recorded)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,556 placed
     - 7,625 (cells), 4,154 (macros)
     - release.rst
   * - top of the release build
     - ec78e7f
     - clock tree (placement parasitics)
     - -3.8 (SS, propagated)
     - -
     - -55.2 (FF)
     - -
     - -
     - -
     - -
     - release.rst
   * - top of the release build, routed, before its ECO
     - ec78e7f
     - sign-off (timing only)
     - -26.6 (SS, propagated), 7 endpoints
     - -86.6
     - -17.4 (FF), 317 endpoints
     - 0
     - 0 (router)
     - -
     - -
     - release.rst
   * - top of the release build after its hold ECO (one round, 3 buffers an endpoint)
     - ec78e7f
     - sign-off (full, recorded)
     - +4.1 (SS, propagated)
     - 0
     - -5.1 (FF), 51 endpoints
     - 0
     - 0 (judged rules)
     - 65,349 placed
     - 9,062 (cells)
     - release.rst
   * - top of the release build after a second hold ECO round (8 buffers an endpoint), made by hand on a copy
     - ec78e7f (build), bf904ef (second round)
     - sign-off (full, recorded)
     - +4.1 (SS, propagated)
     - 0
     - +1.9 (FF)
     - 0
     - 0 (judged rules)
     - 65,466 placed
     - 9,071 (cells)
     - release.rst
   * - slice of the release build of f624828 (clean clone, 12 threads)
     - f624828
     - sign-off (full, SIGNOFF PASS, recorded)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,556 placed
     - 7,625 (cells), 4,154 (macros)
     - release.rst
   * - top of the release build of f624828, on slice views without the output load
     - f624828
     - clock tree (placement parasitics)
     - -34.1 (SS, propagated)
     - -
     - -31.3 (FF), after 15,415 hold buffers
     - -
     - -
     - -
     - -
     - release.rst
   * - top of the release build of f624828
     - f624828
     - global route (global-route parasitics)
     - +0.6 (SS, propagated)
     - 0
     - -10.6 (FF)
     - 0
     - -
     - 69,267
     - -
     - release.rst
   * - top of the release build of f624828, routed, before its ECO
     - f624828
     - sign-off (timing only)
     - -12.1 (SS, propagated), 103 endpoints
     - -313.3
     - -3.1 (FF), 14 endpoints
     - 0
     - 0 (router)
     - -
     - -
     - release.rst
   * - top of the release build of f624828 after its hold ECO (one round)
     - f624828
     - sign-off (full, recorded; release 1.0)
     - +1.8 (SS, propagated)
     - 0
     - +0.6 (FF)
     - 0
     - 0 (judged rules)
     - 69,421 placed
     - 9,387 (cells)
     - release.rst
   * - top of the release build of f624828 after its ECO, with the early
       derate on the slice views of bd1eefd
     - bd1eefd (constraints)
     - sign-off (timing only, /var/cache/chk_sdc)
     - +1.8 (SS, propagated)
     - 0
     - -8.2 (FF), 8 endpoints
     - -
     - -
     - -
     - -
     - flat-timing.rst
   * - scratch second ECO round on a copy of the release build's top, with
       the constraints of bd1eefd
     - bd1eefd (constraints, ECO scripts)
     - sign-off (timing only, /var/cache/r2sig)
     - +3.1 (SS, propagated)
     - 0
     - +2.1 (FF)
     - -
     - 0 (router)
     - -
     - -
     - release.rst
   * - slice of the build of 05b53a4 (clean clone, 12 threads)
     - 05b53a4
     - sign-off (full, SIGNOFF PASS, recorded)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 55,556 placed
     - 7,625 (cells), 4,154 (macros)
     - release.rst
   * - top of the build of 05b53a4, early derate 0.88 on the slice views
     - 05b53a4
     - clock tree (placement parasitics)
     - -31.4 (SS, propagated)
     - -
     - -34.0 (FF), after 13,908 hold buffers
     - -
     - -
     - -
     - -
     - release.rst
   * - top of the build of 05b53a4
     - 05b53a4
     - global route (global-route parasitics)
     - +0.4 (SS, propagated)
     - 0
     - -14.8 (FF)
     - 0
     - -
     - -
     - -
     - release.rst
   * - top of the build of 05b53a4, routed, before its ECO
     - 05b53a4
     - sign-off (timing only)
     - -5.4 (SS, propagated), 12 endpoints
     - -27.8
     - -4.7 (FF), 72 endpoints
     - 0
     - 0 (router)
     - -
     - -
     - release.rst
   * - top of the build of 05b53a4 after one ECO round and its marker route
     - 05b53a4
     - sign-off (full, recorded, SIGNOFF OPEN on the mutants tool: row)
     - +0.9 (SS, propagated)
     - 0
     - +2.2 (FF)
     - 0
     - 0 (judged rules)
     - 65,819 placed
     - 9,108 (cells)
     - release.rst
   * - slice of the build of 9a4148b
     - 9a4148b
     - sign-off (full, recorded, SIGNOFF PASS)
     - +2.9 (SS, propagated)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 48,931 synthesised
     - -
     - release.rst
   * - top of the build of 9a4148b, global route
     - 9a4148b
     - global route and its repairs
     - -122.1 (``s_axis_tready``)
     - -
     - -21.4, 3,046 hold cells
     - 0
     - -
     - 60,967
     - -
     - top-clock-trunk.rst
   * - top of the build of 9a4148b, routed, before its ECO
     - 9a4148b
     - sign-off (timing only)
     - -112.9 (output ``s_axis_tready``, SS); -5.3 on five inputs
     - -
     - -30.0 (FF), 515 endpoints; port skew 101.5 ps
     - 0
     - 0 (router)
     - -
     - -
     - release.rst
   * - top of 9a4148b with the clock gates at their registers (2e1d445)
     - 2e1d445 on the placement of 9a4148b
     - global route and its repairs
     - -48.1 (``s_axis_tready``)
     - -
     - -1.8, 2,824 hold cells
     - 0
     - -
     - 60,745
     - -
     - top-clock-trunk.rst
   * - top of 9a4148b with the clock gates at their registers, routed, before any ECO
     - 2e1d445 on the placement of 9a4148b
     - sign-off (timing only)
     - -15.0 (SS), 117 ``s_axis`` inputs; -12.9 on ``s_axis_tready``
     - -486.3
     - -2.3 (FF), 3 endpoints; port skew 29.7 ps
     - 0
     - 0 (router)
     - -
     - -
     - top-clock-trunk.rst
   * - top of the build of 9450b97 after one ECO round (stages of 9a4148b, gates at their registers)
     - 9450b97
     - sign-off (full, recorded, SIGNOFF FAIL on slack)
     - -12.9 (output ``s_axis_tready``, SS); inputs +0.4
     - -
     - +2.1 (FF)
     - 0
     - 0 (judged rules)
     - -
     - 8,321 (cells)
     - release.rst
   * - top of the build of 12c9e44, ready register beside its pin
     - 12c9e44
     - global route and its repairs
     - -1.5 (``s_axis_tdata[486]``)
     - -2.5
     - -1.2, 2,281 hold cells
     - 0
     - -
     - 60,225
     - -
     - top-clock-trunk.rst
   * - top of the build of 12c9e44, routed, before its ECO
     - 12c9e44
     - sign-off (timing only)
     - -10.6 (SS), 21 ``s_axis`` inputs
     - -53.3
     - -6.2 (FF), 3 endpoints; two pins over the slew limit
     - 0
     - 0 (router)
     - -
     - -
     - release.rst
   * - top of the build of 12c9e44 after one ECO round
     - 12c9e44
     - sign-off (full, recorded, SIGNOFF OPEN on the mutants tool: row)
     - +1.4 (SS, propagated)
     - 0
     - +2.1 (FF)
     - 0
     - 0 (judged rules)
     - 53,424 placed
     - 8,282 (cells)
     - release.rst

Test command times
------------------

Clean-clone runs of the test command (``make -j3 --output-sync=target ci``)
with an empty HOME, and what else the machine ran meanwhile. The CI runs of
landings took 632 s and, for 7d1ff6e, 816 s.

.. list-table::
   :header-rows: 1

   * - Commit
     - Wall time
     - Beside
   * - abac8d2
     - 19.0 min
     - a slice build
   * - 80e06ac (with the RTL rules)
     - 21.9 min
     - a slice build
   * - d16ea98
     - 19.4 min
     - the top's ECO routing with 10 threads
   * - d7bc69b
     - 16.7 min
     - nothing (idle machine)
   * - c1afe3b
     - 23.5 min
     - a release build routing the slice with 12 threads
   * - ec78e7f
     - 18.4 min
     - the release build placing and routing the slice with 12 threads
   * - f624828
     - 16.0 min
     - a slice build at low priority
   * - 62f6712
     - 20.6 min
     - nothing (idle machine)
   * - 00371a7
     - 27.5 min
     - a 12-thread release build, at nice 5
   * - 22baa91's changes on 16214de
     - 13.1 min (787 s)
     - an 11-thread build, at nice 10
   * - 7e3f861
     - 12.1 min (724 s)
     - a 4-thread ECO run
   * - 9a4148b (with the ``scan_en`` checks)
     - 17.2 min (1,029 s)
     - a 12-thread build, at nice 10
   * - cabe99e
     - 33.5 min (2,008 s)
     - a 12-thread detailed route and a flat-timing run, at nice 10
   * - 7eadbe1
     - 40.3 min
     - the 12-thread build of 12c9e44, at nice 15
   * - 94e47da
     - 17.7 min (1,064 s)
     - the top's mutants check at 3 threads, at nice 5
   * - 065604c
     - failed
     - two 12-thread runs; the normalizer sweep passed its 300 s time-out,
       which the check counts as a failure
