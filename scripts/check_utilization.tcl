# utilization of the core by standard cells and macros, against the specification's starting 46% at the first
# placement; tap and filler cells are left out, as they follow from the rows
set target 46.0
set tolerance 2.0
set design $::env(DESIGN_ODB)
if {![file exists $design]} {
  error "no database $design"
}
read_db $design
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0} {
  error "$design holds no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, cells %.0f um2, macros %.0f um2" $core_area $cell_area $macro_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]
# an ECO's database is held to the database it started from: at most half a point more
if {[info exists ::env(UTILIZATION_REFERENCE_PCT)]} {
  set reference $::env(UTILIZATION_REFERENCE_PCT)
  if {$utilization - $reference > 0.5} {
    puts [format "FAIL: utilization %.1f%% is more than half a point above the start's %.1f%%" $utilization $reference]
    exit 1
  }
  puts [format "PASS: utilization %.1f%%, the start's %.1f%% and at most half a point more" $utilization $reference]
  exit 0
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL: utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
  exit 1
}
puts [format "PASS: utilization %.1f%%, within %.0f points of %.0f%%" $utilization $tolerance $target]
