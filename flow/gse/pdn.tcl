source [file join [file dirname [file normalize [info script]]] .. scripts bumps.tcl]

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M9 under the bumps
# Each bump column gets a VDD and a VSS strap of 8 um, 1 um apart and centred
# under the bumps, so every 16 um pad covers a strap of its own net. A second
# pair midway between the columns gives 16 um of M9 per net per column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set bump_pitch 50.0
set bump_pad 16.0
set m9_width 8.0
set m9_spacing 1.0
set m9_pitch [expr { $bump_pitch / 2.0 }]
set first_column [lindex [lindex [bump_array $block $bump_pitch $bump_pad] 0] 1]
set vdd_x [expr { $first_column - ($m9_width + $m9_spacing) / 2.0 }]
set m9_offset [expr { fmod($vdd_x - $core_lx, $m9_pitch) }]

# core grid
# M1/M2 rails and M5/M6 straps serve the spine and the channels; the slices
# cut them. M7 crosses the whole die and lands on the slices' M6 pin straps.
# M8 gives each net four 2 um straps in every 50 um bump row, VDD and VSS
# evenly interleaved. Each offset places the centre of the first VDD strap.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -starts_with POWER -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -starts_with POWER -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -starts_with POWER -width {0.544} -spacing {2.156} -pitch {5.4} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -starts_with POWER -width {2.0} -spacing {4.25} -pitch {12.5} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -starts_with POWER -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M7 M8}

# The default via arrays on V6 and V8 stand closer than the kit's rule deck
# allows (45 nm on V6), so both get a wider cut pitch.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# the slices' M6 pin straps join the M7 straps that pass over them
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {gse_slice} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {slices} -layers {M6 M7} -cut_pitch {0.078 0.078}
