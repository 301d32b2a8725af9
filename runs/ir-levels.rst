IR drop across the levels
=========================

``make check-ir-levels`` (checks/ir_levels.tcl, checks/ir_map.tcl) on the
sign-off runs of the top of 4dd0728 and the slice of 7b3fbdd that it was
built on. The sum adds each level's sign-off drop and scales it to 1.25
times the workload's power:

====== ======== ======== ======== =========== ========
Net    Top      Slice    Sum      x 1.25      Limit
====== ======== ======== ======== =========== ========
VDD    1.813%   0.573%   2.386%   2.983%      3.000%
VSS    1.818%   0.510%   2.328%   2.911%      3.000%
====== ======== ======== ======== =========== ========

IR LEVELS PASS, with 0.017 points to spare on VDD. The top alone is over its
1.8% share (signoff/pending, gse:ir).

The maps per rail (runs/ir/, one session each, power per instance from
sign-off's power run times 1.25, each slice at its own run's power) show
where the drop lies. Their own solutions do not match sign-off's depth:

- The slice's sessions read 0.72% (VDD) and 0.64% (VSS) at 1.25 times, which
  is sign-off's 0.573% and 0.510% times 1.25 within 0.01 points.
- The top's sessions read 4.33% and 4.16% at 1.25 times, where sign-off's
  1.813% and 1.818% give 2.27%. The map feeds the grid at the bump points of
  the flow's power-sources file, as squares the width of the strap under
  each; sign-off fed it over the top's 22 and 21 M9 pin shapes. The cause of
  the difference was not traced, so the top's maps show where the drop lies
  and not how deep it is. The slices are single instances at the top, so the
  top's maps colour the spine and not the inside of the slices.
