# Global-route usage over the MAC multiplier's region, layer by layer, against the specification's 90%.
# Usage is the global route's wire length on a layer inside the region over the length of the layer's free
# tracks there (tracks under supply straps do not count).
set limit 90.0
set design $::env(DESIGN_ODB)
if {![file exists $design]} {
  error "no database $design"
}
read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set region [$block findRegion mac_multiplier]
if {$region eq "NULL"} {
  error "$design has no region mac_multiplier"
}
set box [lindex [$region getBoundaries] 0]
set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

# route as the flow does, with its layer settings
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file join $::env(PROJECT_DIR) flow fastroute.tcl]
source [file join $::env(PROJECT_DIR) flow global_route.tcl]

# Global routing skips nets that are routed already, so on a routed database the wires are removed first, in this
# session only; the global route then covers every net as on the tree database.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
if {$removed} {
  puts "wires of $removed routed nets removed before the global route"
}
global_route -allow_congestion
set segments_file [file join [file dirname $design] mac_congestion_segments.txt]
grt::write_segments $segments_file

proc overlap {low high min max} {
  return [expr {max(0, min($high, $max) - max($low, $min))}]
}

lassign $region_box x_min y_min x_max y_max
set demand {}
set segments [open $segments_file]
while {[gets $segments line] >= 0} {
  if {[llength $line] != 6 || ![string is integer [lindex $line 0]]} continue
  lassign $line x1 y1 layer1 x2 y2 layer2
  if {$layer1 != $layer2} continue
  set length [expr {$y1 == $y2 ? ($y1 >= $y_min && $y1 <= $y_max ? [overlap [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $x_min $x_max] : 0) : ($x1 >= $x_min && $x1 <= $x_max ? [overlap [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $y_min $y_max] : 0)}]
  dict incr demand $layer1 $length
}
close $segments

# supply straps inside the region, by layer
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

set failed 0
set worst 0.0
puts [format "%-6s %10s %10s %8s" layer "demand um" "free um" "usage"]
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set spread [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set free_length 0
  foreach track $tracks {
    if {$horizontal ? ($track < $y_min || $track > $y_max) : ($track < $x_min || $track > $x_max)} continue
    set span [expr {$horizontal ? $x_max - $x_min : $y_max - $y_min}]
    set blocked 0
    foreach strap [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$horizontal && $track > $sy1 - $spread && $track < $sy2 + $spread} {
        set blocked [expr {$blocked + [overlap $sx1 $sx2 $x_min $x_max]}]
      } elseif {!$horizontal && $track > $sx1 - $spread && $track < $sx2 + $spread} {
        set blocked [expr {$blocked + [overlap $sy1 $sy2 $y_min $y_max]}]
      }
    }
    set free_length [expr {$free_length + max(0, $span - $blocked)}]
  }
  set used [expr {[dict exists $demand $name] ? [dict get $demand $name] : 0}]
  set usage [expr {$free_length > 0 ? 100.0 * $used / $free_length : 100.0}]
  puts [format "%-6s %10.0f %10.0f %7.1f%%" $name [ord::dbu_to_microns $used] [ord::dbu_to_microns $free_length] $usage]
  set worst [expr {max($worst, $usage)}]
  if {$usage > $limit} {
    incr failed
  }
}
puts [format "FIGURE mac_region_route_usage_pct %.1f" $worst]
if {[dict size $demand] == 0} {
  puts "FAIL: the global route left no wire in the MAC multiplier region"
  exit 1
}
if {$failed} {
  puts "FAIL: $failed layers over $limit% in the MAC multiplier region"
  exit 1
}
puts "PASS: every layer at or under $limit% in the MAC multiplier region"
