# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the flops. Their clock pins leave the tree here and
# are joined to the nearest register leaf once it is built. Hardened slices
# stay with the tree builder: on a leaf, their own insertion delay would come
# on top of the top's registers' latency.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] || ![string match {fake*} $master] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] != "CLOCK" && ![regexp {^[rw]?clk$} [[$pin getMTerm] getName]] } {
      continue
    }
    set net [$pin getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list $pin $net]
    $pin disconnect
  }
}
utl::info FLW 951 "macro clock pins held out of the tree: [llength $::macro_clock_pins]"

# the top's clock trunk
if { [info exists ::env(CTS_TRUNK_CLOCK)] } {
  source [file dirname [info script]]/cts_trunk.tcl
}
