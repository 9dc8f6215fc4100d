# SLVT share of the standard cells, against the specification's 32%; tap, filler and decap cells are not counted
set limit 32.0
set design $::env(DESIGN_ODB)
if {![file exists $design]} {
  error "no database $design"
}
read_db $design

set total 0
set slvt 0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    error "[$inst getName] is a $master, not an ASAP7 cell"
  }
  incr total
  switch $flavour {
    SL {incr slvt}
    L {}
    default {dict incr other $flavour}
  }
}
if {$total == 0} {
  error "$design holds no standard cells"
}
set share [expr {100.0 * $slvt / $total}]
puts [format "cells %d, SLVT %d, other flavours {%s}" $total $slvt $other]
puts [format "FIGURE slvt_cell_pct %.1f" $share]
if {$share > $limit} {
  puts [format "FAIL: %.1f%% of the cells are SLVT, over %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS: %.1f%% of the cells are SLVT, at most %.0f%%" $share $limit]
