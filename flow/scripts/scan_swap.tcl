# Every flop becomes a scan flop before placement. The flops that synthesis
# leaves are DFFHQN or DFFLQN, whose QN matches SDFH/SDFL QN, so the output
# net moves across unchanged. A flop with Q gets an inverter on its D input.
# Until the chains are stitched, SI is joined to scan_en, which keeps the
# data nets free of the extra load.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFAS} $master_name] } {
    utl::error FLW 902 "[$inst getName] ($master_name) has an asynchronous set or reset, which no scan flop has"
  }
  if { ![regexp {^DFF([HL])Q(N?)x[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverted vt] } {
    continue
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_pin [expr { $inverted == "N" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_pin] getNet]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster "SDF${edge}x1_ASAP7_75t_$vt"]
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  # a Q flop: invert the data so that QN carries the old Q
  if { $inverted == "" } {
    set inverted_net [odb::dbNet_create $block "${name}_d_n"]
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_ASAP7_75t_$vt"] "${name}_d_inv"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
  }

  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SI] connect $scan_enable
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock_net
  if { $output_net != "NULL" } {
    [$scan_flop findITerm QN] connect $output_net
  }
  if { $dont_touch } {
    $scan_flop setDoNotTouch 1
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {swap count} $swapped {
  utl::info FLW 903 "scan swap $swap: $count"
}
