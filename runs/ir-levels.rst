IR drop across the levels
=========================

``make check-ir-levels`` (checks/ir_levels.tcl, checks/ir_map.tcl) adds each
level's sign-off drop and scales it to 1.25 times the workload's power; each
level is fed as in its sign-off, the top at its bumps
(signoff/gse.sources.toml), the slice over its M6 pins.

Build of 05b53a4
----------------

On the top and the slice of the build of 05b53a4 (``make signoff``,
runs/release.rst):

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    1.519%   0.511%   2.030%   2.538%      3.000%
VSS    1.445%   0.445%   1.891%   2.363%      3.000%
====== ======== ======== ======== =========== ========

IR LEVELS PASS. The maps per rail in runs/ir/ are now of this build, at 1.25
times the power (the top at 800.26 mW, each slice at 125.46 mW). Their
worst points are those of the release build below: 12.3 mV (1.76%) on VDD
at ``g_slice[3].u_slice`` and 11.6 mV (1.66%) on VSS at
``g_slice[2].u_slice`` for the top, 4.5 mV (0.64%) and 3.9 mV (0.56%) for
the slice. The slice maps are byte for byte those of the release build.

Release build of f624828
------------------------

On the top and the slice of the release build of f624828 (``make signoff``,
runs/release.rst):

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    1.520%   0.511%   2.031%   2.539%      3.000%
VSS    1.446%   0.445%   1.891%   2.364%      3.000%
====== ======== ======== ======== =========== ========

IR LEVELS PASS. The maps per rail in runs/ir/ were of this build, each an
OpenROAD session of its own at 1.25 times the power (the top at 641.4 mW,
each slice at its own run's 100.4 mW):

.. list-table::
   :header-rows: 1

   * - Map
     - Worst drop in its session
     - Where
   * - ``gse_VDD.png``
     - 12.3 mV (1.76%)
     - ``g_slice[3].u_slice``, (93.717, 65.004) um
   * - ``gse_VSS.png``
     - 11.6 mV (1.66%)
     - ``g_slice[2].u_slice``, (466.965, 254.313) um
   * - ``gse_slice_VDD.png``
     - 4.5 mV (0.64%)
     - ``u_nb1.u_macro``, (170.656, 40.944) um
   * - ``gse_slice_VSS.png``
     - 3.9 mV (0.56%)
     - ``u_nb1.u_macro``, (170.656, 40.176) um

The top's worst points lie at the slices' pins, where the slice's own drop
adds on top, so the sum above is the one that counts. The slice's power and
the SRAMs' part of the top's rest on the memory models' power figures and
are estimates. The top after the second ECO round on the build of ec78e7f
(bf904ef) gave the same figures to the third decimal, 1.445% on VSS and a
sum of 2.363%, and its maps had the same worst points.

Earlier runs
------------

The run below is of the top of 860aa62 (``topflow_v6``) and the slice of
be947bf that it was built on.

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    1.531%   0.511%   2.043%   2.553%      3.000%
VSS    1.526%   0.445%   1.972%   2.464%      3.000%
====== ======== ======== ======== =========== ========

IR LEVELS PASS. The grid of 0c91d8e and later (2 um M8 and M9 straps 1 um
apart, M7 at 2.7 um, the slice's M6 pins at 1.35 um; runs/ir-breakdown.rst)
brought the top from 3.748% to 1.531%. The maps per rail of this run,
since replaced in runs/ir/, read 0.64% (VDD) and 0.56% (VSS) for the slice
and 1.77% on each rail for the top, in their own sessions at 1.25 times the
power.

Before the grid of 0c91d8e
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are of the top of 4dd0728 and the slice of 7b3fbdd, on
the grid before.

The top's full sign-off run had no power.sources, so it fed the grid over
the top's M9 pin shapes. With the bumps given as power.sources
(signoff/gse.sources.toml, written by flow/gse/sources.tcl: four points down
the strap under each 16 um pad) a run of the ir check alone (``--only ir``,
``build/signoff/gse.ir``) gave the figures that count:

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    3.748%   0.573%   4.320%   5.401%      3.000%
VSS    3.592%   0.510%   4.102%   5.128%      3.000%
====== ======== ======== ======== =========== ========

IR LEVELS FAIL on both rails. The worst points are at the slices' far
corners (26.2 mV at ``g_slice[0]``, (93.717, 254.697) um). Fed over the M9
pins, the first run's figures were:

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    1.813%   0.573%   2.386%   2.983%      3.000%
VSS    1.818%   0.510%   2.328%   2.911%      3.000%
====== ======== ======== ======== =========== ========

which passed with 0.017 points to spare; those feed points are not the
bumps, and the figures above replace them.

The maps per rail of that run (since replaced in runs/ir/; one session each, power per instance from
sign-off's power run times 1.25, each slice at its own run's power) show
where the drop lies. Their own solutions do not match sign-off's depth:

- The slice's sessions read 0.72% (VDD) and 0.64% (VSS) at 1.25 times, which
  is sign-off's 0.573% and 0.510% times 1.25 within 0.01 points.
- The top's sessions, fed at the same bump points, read 4.33% and 4.16% at
  1.25 times, that is 3.46% and 3.33% at the workload's power, against
  sign-off's bump-fed 3.748% and 3.592%. The slices are single instances at
  the top, so the top's maps colour the spine and not the inside of the
  slices.
