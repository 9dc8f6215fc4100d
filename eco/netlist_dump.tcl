# every port, instance and pin of NETLIST (linked) or DESIGN_ODB, one tab-separated line each, for eco/cones.py
if {[info exists ::env(DESIGN_ODB)]} {
  read_db $::env(DESIGN_ODB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design nilgai_cse
}
set block [ord::get_db_block]

set out [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list B [$bterm getName] [string tolower [$bterm getIoType]] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set mterm [$iterm getMTerm]
    puts $out [join [list P [$inst getName] [$mterm getName] [string tolower [$mterm getIoType]] [$net getName] \
      [$net getSigType]] "\t"]
  }
}
close $out
