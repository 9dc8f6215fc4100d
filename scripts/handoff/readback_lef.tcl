foreach name {HANDOFF_LEF TECH_LEF VIEW_COUNTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(HANDOFF_LEF) $::env(TECH_LEF) $::env(VIEW_COUNTS)] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    exit 1
  }
}
set failures {}
proc fail {message} {
  lappend ::failures $message
}
set counts [open $::env(VIEW_COUNTS)]
set expected [dict create]
foreach line [split [read $counts] "\n"] {
  if {[llength $line] >= 2} {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
}
close $counts

read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
  puts "FAIL: read_lef $::env(HANDOFF_LEF): $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster nilgai_cse]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL: $::env(HANDOFF_LEF) defines no macro nilgai_cse"
  exit 1
}

# outline
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign [dict get $expected die_um] die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "macro is $width x $height um, the die $die_width x $die_height"
}
if {[$master getType] ne "BLOCK"} {
  fail "macro class is [$master getType], not BLOCK"
}

# signal pins: edge and layer by the floorplan's pin rules
set rules {
  {^l2_} north M5
  {^clk$} north M5
  {^fb_} south M5
  {.} west M4
}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] [llength $boxes] \
      [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]]
    continue
  }
  incr signals
  foreach {pattern edge layer} $rules {
    if {[regexp $pattern $name]} break
  }
  foreach box $boxes {
    set on_layer [[$box getTechLayer] getName]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$master getHeight]}]}
      south {set on_edge [expr {[$box yMin] == 0}]}
      west {set on_edge [expr {[$box xMin] == 0}]}
    }
    if {$on_layer ne $layer || !$on_edge} {
      fail "pin $name is on $on_layer at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]), not on $layer at the $edge edge"
    }
  }
}
if {$signals != [dict get $expected signal_ports]} {
  fail "$signals signal pins, the database has [dict get $expected signal_ports]"
}

# supply pins on the M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] use shapes layers
  if {$use ne $type || $layers ne "M9"} {
    fail "supply pin $name is $use on $layers, not $type on M9"
  }
  puts "supply pin $name: $use, $shapes shapes on $layers"
}

# obstructions over every routing layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[regexp {^M\d$} $layer]} {
    lappend blocked $layer
    if {$layer eq "M9"} {
      set extent [format "%.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {ord::dbu_to_microns $value}]]
    }
  }
}
set blocked [lsort -unique $blocked]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}

puts "macro nilgai_cse: $width x $height um, $signals signal pins, obstructions on [join $blocked { }]"
if {[info exists extent]} {
  puts "obstruction extent (um): $extent"
}
if {[llength $failures]} {
  foreach message [lrange $failures 0 19] {
    puts "FAIL: $message"
  }
  puts "FAIL: [llength $failures] faults in $::env(HANDOFF_LEF)"
  exit 1
}
puts "PASS: OpenROAD reads $::env(HANDOFF_LEF)"
