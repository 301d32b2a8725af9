Hold ECO in every mode
======================

The top's hold and slew ECO (flow/scripts/eco_hold.tcl) now reads sign-off's
figures of every mode that sign-off times, func, shift and mbist, each with
its own constraints, in one OpenROAD session with a scene for each mode and
corner. An endpoint is repaired when its hold misses the margin in any
mode, and every change is judged by the worst estimate over the modes in
which sign-off times that endpoint. Each mode counts its port budgets from
the register that sign-off's run of that mode chose (``::budget_reference``
from the run's ``effective.sdc``). A path whose buffers were swapped to SLVT
but which keeps no added buffer has its swaps put back, unless its setup
needs them.

Dry runs on the routed top of the build of 16214de (the layout of 05b53a4)
against its timing-only sign-off run (setup -5.4 ps at SS, hold -4.7 ps at
FF in all three modes; runs/top-clock-trunk.rst), at one thread:

.. code-block:: text

   hold ECO: 145 endpoints under 0.002 ns (145 in func, 145 in shift, 145 in mbist)
   hold ECO: 692 buffers swapped to SLVT, 310 SLVT buffers added, 0 taken out again for setup, 0 swaps put back
   setup ECO: 44 cells swapped to SLVT

The changes equal, cell for cell (1,047 of them), those of the script before
this change run on func alone, which matches the build of 05b53a4's own ECO
log, since shift and mbist miss on the same 145 endpoints. The run took 3
minutes and 5.4 GB. Sign-off times the data pins of 167 scan flops in shift
that the session reports as unconstrained there (``scan_en`` held at 1), so
those 334 checks are left out of the estimates with a warning (FLW-0992); the
ECO stops if an endpoint is timed in no mode of the session, and that stop
and the others on a missing or inconsistent input were seen to fail on a
small design (gcd) with damaged inputs. The session's worst figures agree
with sign-off's per mode but for one input path at SS (-7.0 ps against
-4.1 ps), whose budget sign-off's slow-corner run counts from another
register.

On gcd with two modes, one of them shift, the put-back of swaps raised the
worst shift hold after the ECO from -6.5 ps to its starting -3.5 ps.

A full run with routing on the same top was stopped after 60 minutes, when
its detailed route restarted on DRT-1231 (``u_ingress.entry[394]/D``), as in
the build of 05b53a4; nothing was written. In the build of 12c9e44 the ECO
ran on the routed top: it found 5 hold endpoints, the same 5 in func, shift
and mbist, and the full sign-off after it met hold in every mode (+2.1 ps at
FF; runs/release.rst).
