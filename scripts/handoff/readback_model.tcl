foreach name {MODEL_LIB HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set model $::env(MODEL_LIB)
if {![file exists $model]} {
  puts "FAIL: no $model"
  exit 1
}
if {[catch {read_liberty $model} message]} {
  puts "FAIL: read_liberty $model: $message"
  exit 1
}
set cells [get_lib_cells -quiet */nilgai_cse]
if {[llength $cells] != 1} {
  puts "FAIL: $model holds [llength $cells] cells named nilgai_cse"
  exit 1
}
set library [get_name [get_property $cells library]]

# a top that holds the block and brings every pin out under its own name
set inputs {}
set outputs {}
set ranges {}
foreach pin [get_lib_pins $library/nilgai_cse/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $ranges $base]} {
      lassign [dict get $ranges $base] low high
      dict set ranges $base [list [expr {min($low, $index)}] [expr {max($high, $index)}] $direction]
    } else {
      dict set ranges $base [list $index $index $direction]
    }
  } else {
    dict set ranges $base [list {} {} $direction]
  }
  if {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set top $::env(HANDOFF_DIR)/readback_top.$library.v
set file [open $top w]
puts $file "module handoff_top ([join [dict keys $ranges] {, }]);"
dict for {base range} $ranges {
  lassign $range low high direction
  set width [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  puts $file "  $direction $width$base;"
}
puts $file "  nilgai_cse u_block ([join [lmap base [dict keys $ranges] {format ".%s(%s)" $base $base}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design handoff_top

# the block's functional budgets of mode func at the top's ports
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
set groups {l2_* clk 376 fb_* clk 423 ahb_* hclk 1250}
foreach {pattern clock delay} $groups {
  set_input_delay $delay -clock $clock [get_ports -filter "direction == input" $pattern]
  set_output_delay $delay -clock $clock [get_ports -filter "direction == output" $pattern]
}

# every functional port needs a setup and hold arc to its clock, or a clock-to-output arc from it
# ahb_htrans[0] is unread: HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY
set unread {ahb_htrans[0]}
set failures {}
set checked 0
foreach {pattern clock delay} $groups {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name in $unread} continue
    incr checked
    if {[get_property $port direction] eq "input"} {
      foreach check {max min} {
        set ends [find_timing_paths -from $port -path_delay $check]
        if {![llength $ends] || [get_full_name [get_property [lindex $ends 0] endpoint]] ne "u_block/$name"} {
          lappend failures "input $name has no [expr {$check eq "max" ? "setup" : "hold"}] arc to $clock"
        }
      }
    } else {
      set ends [find_timing_paths -to $port -path_delay max]
      if {![llength $ends] || [get_full_name [get_property [lindex $ends 0] startpoint]] ne "u_block/$name"} {
        lappend failures "output $name has no clock-to-output arc from $clock"
      }
    }
  }
}

# worst slack at the top's ports with ideal clocks, which leaves out the chip's own clock insertion
puts "model $library: [llength $inputs] inputs, [llength $outputs] outputs, $checked functional ports checked"
foreach {pattern clock delay} $groups {
  set ins [get_ports -filter "direction == input" $pattern]
  set outs [get_ports -filter "direction == output" $pattern]
  set setup [lindex [find_timing_paths -from $ins -path_delay max -sort_by_slack] 0]
  set setup_slack [get_property $setup slack]
  set hold [lindex [find_timing_paths -from $ins -path_delay min -sort_by_slack] 0]
  set hold_slack [get_property $hold slack]
  set output [lindex [find_timing_paths -to $outs -path_delay max -sort_by_slack] 0]
  set output_slack [get_property $output slack]
  puts [format "%-6s ideal clocks, inputs: setup slack %7.1f, hold slack %7.1f; outputs: setup slack %7.1f (budget %d ps on %s)" \
    $pattern $setup_slack $hold_slack $output_slack $delay $clock]
}
if {[llength $failures]} {
  foreach message [lrange $failures 0 19] {
    puts "FAIL: $message"
  }
  puts "FAIL: [llength $failures] ports without their arcs in $model"
  exit 1
}
puts "PASS: sta reads $model, and every functional port has its arcs"
