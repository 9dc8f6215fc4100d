# a database after global placement with two SRAMs on top of each other and one cell off its supply; the
# constraints of flow_bad.sdc add a path exception on a port that does not exist
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation $x $y
[lindex $macros 1] setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
odb::write_db [ord::get_db] $::env(CASE_ODB)
