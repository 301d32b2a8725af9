# Writes bad copies of a placed slice for the project's own checks:
# a macro moved off its place and turned, and a supply pin that no rule
# connects. Inputs: DAMAGE_IN, DAMAGE_OUT.

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# a source bank turned and pushed half onto its neighbour
set bank [$block findInst u_sb1.u_macro]
set neighbour [[$block findInst u_sb0.u_macro] getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation [expr { ([$neighbour xMin] + [$neighbour xMax]) / 2 }] [$neighbour yMin]
$bank setPlacementStatus FIRM

# a normalization bank's supply pin left without a net or a rule
set weight_bank [$block findInst u_nb3.u_macro]
foreach iterm [$weight_bank getITerms] {
  if { [$iterm getSigType] == "POWER" } {
    $iterm disconnect
  }
}
foreach rule [$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}

write_db $::env(DAMAGE_OUT)
