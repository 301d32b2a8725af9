Flat timing across the hierarchy
================================

``make check-flat-timing`` (checks/flat_timing.tcl) was run on the top's and
the slice's sign-off outputs: the top's final netlist and SPEF from its
sign-off run (runs/signoff-top.rst) and the slice of 7b3fbdd from its first
sign-off run, which is the slice the top was built on. OpenSTA read both
netlists, the top's SPEF and the slice's SPEF once for each of the six
copies (``read_spef -path``), with one session for each mode and corner, all
clocks propagated, and the top's mode SDC. Three sessions ran side by side.

====== ====== ============= ============= ===================================
Mode   Corner Setup (ns)    Hold (ns)     Worst hold
====== ====== ============= ============= ===================================
func   SS     -0.0599       -0.0600       ``s_axis_tdata[469]`` to ``u_ingress.entry[469]``
func   FF     +0.0851       -0.0507       the same
shift  SS     +0.5827       +0.0094
shift  FF     +0.6843       -0.0045
mbist  SS     -0.0599       -0.0600       as func
mbist  FF     +0.0851       -0.0507       as func
====== ====== ============= ============= ===================================

Against the levels' own sign-off runs:

- Hold on the ``s_axis`` inputs reads -60.0 ps at SS flat against -22.1 ps in
  the top's run, and -50.7 ps at FF against -36.3 ps. The input budgets count
  from the mean register arrival (``at_mean_arrival``), which in the flat
  session is taken over the slices' registers too, so the budgets themselves
  move; the figures are not the same measurement.
- The worst setup, -59.9 ps at SS in func, is on ``scan_in`` paths into the
  slices' scan inputs, which neither level's run times in func. In the flat
  session the scan enable's case value does not stop the scan-input check.
  The worst path that starts elsewhere in the 20 reported, -7.0 ps, runs from
  ``g_slice[4].u_slice/u_blend.part_out_x[2]`` to ``scan_out[9]``.
- Shift hold at FF is -4.5 ps flat, from ``g_slice[2].u_slice/u_drain.dr_data[112]``
  to ``g_row[0].u_drain_spine.merged[0][293]``: a slice-to-top path, which
  the top's own run reads through the slice's view.
- Each session reported 3,905 drivers without parasitics, so some nets were
  timed without wire load. Which nets these are was not traced.

The reports show the 20 worst paths of each group only, so the flat hold
inside the slices' copies is not known from this run beyond the worst
figures above. The figures are in ``build/checks/flat`` (rows.tsv and the
per-session reports); the run's own verdict is FLAT FAIL.
