# A copy of a database with every second standard cell swapped to its SLVT
# twin, which the SLVT share must refuse. Inputs: DAMAGE_IN, DAMAGE_OUT.

read_db $::env(DAMAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [incr index] % 2 } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(DAMAGE_OUT)
