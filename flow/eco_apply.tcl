# threshold swaps of the ECO stage, made on DESIGN_ODB and written back to it; every swap keeps its footprint
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_SWAPS)]
set swapped 0
while {[gets $file line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  set before [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
    error "eco_apply: $new is not a twin of $old"
  }
  $inst swapMaster $master
  incr swapped
}
close $file
puts "eco_apply: $swapped cells swapped"
write_db $::env(DESIGN_ODB)
