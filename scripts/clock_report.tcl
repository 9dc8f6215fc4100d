# clock arrival at the registers, the port registers and the SRAMs of a database with its clock tree built
foreach name {DESIGN_ODB PROJECT_DIR PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set design $::env(DESIGN_ODB)
set project $::env(PROJECT_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project/flow/constraints/nilgai_cse.sdc"}]
foreach file [list $design $sdc $project/flow/layer_rc.tcl] {
  if {![file exists $file]} {
    error "no $file"
  }
}
foreach list {SLOW_LIB_FILES FAST_LIB_FILES} {
  if {[llength $::env($list)] < 5} {
    error "$list names [llength $::env($list)] libraries"
  }
  foreach library $::env($list) {
    if {![file exists $library]} {
      error "no $library"
    }
  }
}
# one session a corner
# Latencies mix when the slow and the fast Liberty are loaded together, and OpenSTA cannot unload a library, so
# without CLOCK_REPORT_CORNER the script runs itself once for each corner.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    error "no openroad on the PATH"
  }
  set script [file normalize [info script]]
  set failed {}
  foreach corner {slow fast} {
    set ::env(CLOCK_REPORT_CORNER) $corner
    if {[catch {exec {*}$openroad -no_init -threads [sta::thread_count] -exit $script >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "FAIL: clock report at the [join $failed { and }] corner"
    exit 1
  }
  puts "PASS: clock report at the slow and the fast corner"
  exit 0
}

set corner $::env(CLOCK_REPORT_CORNER)
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  default {error "CLOCK_REPORT_CORNER is $corner, not slow or fast"}
}
proc stop {message} {
  puts "FAIL: $::corner: $message"
  exit 1
}
define_corners $corner
foreach library $libraries {
  read_liberty $library
}
read_db $design
set block [ord::get_db_block]
set clocks {clk hclk}

# the clock port above a net, the buffers and inverters on the way, and whether a clock gate is passed; empty
# where the path meets any other cell or ends open
set sources {}
proc clock_source {net} {
  global sources
  set id [$net getId]
  if {[dict exists $sources $id]} {
    return [dict get $sources $id]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] 0 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[llength $found] || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set above [[$inst findITerm CLK] getNet]
      set gate 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set above [[$inst findITerm A] getNet]
      set gate 0
    } else {
      break
    }
    if {$above ne "NULL"} {
      lassign [clock_source $above] port buffers gated
      if {$port ne ""} {
        set found [list $port [expr {$buffers + !$gate}] [expr {$gated || $gate}]]
      }
    }
    break
  }
  dict set sources $id $found
  return $found
}

# register clock paths; with ideal clocks the registers and gates hang on the port net. The SRAMs' views hold
# flops, so they are left out here and taken on their own below
set paths {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set name [get_full_name [$pin instance]]
  if {[$iterm getNet] eq "NULL"} {
    stop "$name has no clock"
  }
  set source [clock_source [$iterm getNet]]
  if {![llength $source]} {
    stop "the clock of $name passes a cell that is neither a buffer nor a clock gate"
  }
  dict set paths $name $source
}
foreach port $clocks {
  set total 0
  set unbuffered 0
  dict for {name source} $paths {
    lassign $source from buffers gated
    if {$from ne $port} continue
    incr total
    if {$buffers == 0} {
      incr unbuffered
    }
  }
  if {$total == 0} {
    stop "no register is clocked from the port $port"
  }
  if {$unbuffered > 0} {
    stop "the clock tree of $port is not built: $unbuffered of $total registers reach the port through no clock buffer"
  }
}

# the nine SRAMs, each clocked from clk through the tree
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "SRAM $name has no clock on its clk pin"
  }
  lassign [clock_source [$iterm getNet]] port buffers gated
  if {$port ne "clk" || $buffers == 0} {
    stop "SRAM $name is not clocked from the tree of clk"
  }
  lappend srams $name
}
if {[llength $srams] != 9} {
  stop "[llength $srams] SRAMs, not nine"
}

# constraints and parasitics
source $project/flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $sdc
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    stop "the constraints define no clock $name"
  }
  set source [get_full_name [get_property $clock sources]]
  if {$source ne $name} {
    stop "clock $name starts at $source, not at the port $name"
  }
  if {![get_property $clock is_propagated]} {
    stop "clock $name is ideal"
  }
  dict set periods $name [get_property $clock period]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    stop "no $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
  set parasitics $::env(SPEF_FILE)

  # dangling dummy loads and unused ports stay unannotated in any SPEF, so only clock nets with loads count
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "report_parasitic_annotation gives no count of unannotated drivers"
  }
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL" || [$pin net] eq "NULL" || ![sta::is_clock $pin]} continue
    stop "the clock net driven by $driver has no parasitics in $::env(SPEF_FILE)"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner: [llength $libraries] libraries, parasitics $parasitics"

# arrival of the active edge, midway between early and late
set edges {}
proc active_edge {pin} {
  global edges
  set cell [[[$pin instance] cell] name]
  if {![dict exists $edges $cell]} {
    set active ""
    set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $iterator finish
    if {$active ni {rise fall}} {
      stop "no clock-to-output arc on [get_full_name $pin]"
    }
    dict set edges $cell $active
  }
  return [dict get $edges $cell]
}

proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    stop "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $minimum $mean $maximum]
}

set arrivals {}
set clock_of {}
foreach name $clocks {
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {![dict exists $paths $instance]} continue
    if {[dict exists $clock_of $instance]} {
      stop "$instance is clocked by [dict get $clock_of $instance] and $name"
    }
    dict set clock_of $instance $name
    dict set arrivals $name $instance [arrival $pin [active_edge $pin]]
  }
  if {![dict exists $arrivals $name]} {
    stop "clock $name reaches no register in the timing graph"
  }
}
foreach instance [dict keys $paths] {
  if {![dict exists $clock_of $instance]} {
    stop "$instance is clocked by neither [join $clocks { nor }]"
  }
}

# report_clock_skew -clocks fails in this OpenSTA build (an unset variable), so every clock is reported at once
# and the report is split by clock
foreach check {setup hold} {
  tee -variable skew_report -quiet [list report_clock_skew -$check]
  foreach name $clocks {
    if {![regexp "Clock $name\n(?:(?!Clock )\[^\n\]*\n)*?\\s*(-?\[0-9.\]+) $check skew" $skew_report -> value]} {
      stop "report_clock_skew -$check gives no skew for $name"
    }
    dict set tool_skew $name $check $value
  }
}

# registers
puts ""
puts "registers, arrival in ps; report_clock_skew adds uncertainty and derates, and counts clock gates as sinks"
puts [format "%-6s %7s %9s %7s %7s %7s %7s %7s %18s" clock period registers min mean max skew "skew/%" \
  "report_clock_skew"]
puts [format "%74s %8s" setup hold]
foreach name $clocks {
  set times [dict values [dict get $arrivals $name]]
  lassign [summary $times] minimum mean maximum
  dict set means $name $mean
  set skew [expr {$maximum - $minimum}]
  set period [dict get $periods $name]
  puts [format "%-6s %7.0f %9d %7.1f %7.1f %7.1f %7.1f %7.1f %9.1f %8.1f" $name $period [llength $times] $minimum \
    $mean $maximum $skew [expr {100.0 * $skew / $period}] [dict get $tool_skew $name setup] \
    [dict get $tool_skew $name hold]]
  puts [format "FIGURE %s_insertion_min_ps_%s %.1f" $name $corner $minimum]
  puts [format "FIGURE %s_insertion_mean_ps_%s %.1f" $name $corner $mean]
  puts [format "FIGURE %s_insertion_max_ps_%s %.1f" $name $corner $maximum]
  puts [format "FIGURE %s_skew_ps_%s %.1f" $name $corner $skew]
  puts [format "FIGURE %s_report_clock_skew_setup_ps_%s %.1f" $name $corner [dict get $tool_skew $name setup]]
  puts [format "FIGURE %s_report_clock_skew_hold_ps_%s %.1f" $name $corner [dict get $tool_skew $name hold]]
}

# port registers: a data input in the fan-out of an input port, or an output in the fan-in of an output port
set failures {}
puts ""
puts "port registers, arrival in ps against their clock's mean"
puts [format "%-6s %-6s %-6s %9s %7s %7s %7s %7s %9s %9s" group edge clock registers min mean max skew "min-mean" \
  "max-mean"]
foreach {group edge} {l2 north fb south ahb west} {
  set found {}
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  if {![llength $inputs] || ![llength $outputs]} {
    stop "no ${group}_* input or output ports"
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_of $instance]} {
      dict set found [dict get $clock_of $instance] $instance 1
    }
  }
  if {![dict size $found]} {
    stop "no register on a ${group}_* port path"
  }
  foreach name [dict keys $found] {
    set times {}
    foreach instance [dict keys [dict get $found $name]] {
      lappend times [dict get $arrivals $name $instance]
    }
    lassign [summary $times] minimum mean maximum
    set below [expr {$minimum - [dict get $means $name]}]
    set above [expr {$maximum - [dict get $means $name]}]
    puts [format "%-6s %-6s %-6s %9d %7.1f %7.1f %7.1f %7.1f %+9.1f %+9.1f" ${group}_* $edge $name [llength $times] \
      $minimum $mean $maximum [expr {$maximum - $minimum}] $below $above]
    set worst [expr {max(-$below, $above)}]
    puts [format "FIGURE port_skew_%s_%s_ps_%s %.1f" $group $name $corner $worst]
  }
}

# SRAM clock pins against the registers of clk
puts ""
puts "SRAM clock pins, arrival in ps against the mean of clk"
puts [format "%-40s %-16s %7s %9s" instance master arrival "against"]
set offsets {}
foreach name [lsort $srams] {
  set pin [get_pins -quiet $name/clk]
  if {![llength $pin]} {
    stop "no pin $name/clk in the timing graph"
  }
  set time [arrival $pin rise]
  set offset [expr {$time - [dict get $means clk]}]
  lappend offsets $offset
  puts [format "%-40s %-16s %7.1f %+9.1f" $name [[[$block findInst $name] getMaster] getName] $time $offset]
}
puts [format "FIGURE sram_clock_early_ps_%s %.1f" $corner [expr {-[tcl::mathfunc::min {*}$offsets]}]]
puts [format "FIGURE sram_clock_late_ps_%s %.1f" $corner [tcl::mathfunc::max {*}$offsets]]

# clock-gated share of the flops
puts ""
puts "flops behind a clock gate"
puts [format "%-6s %7s %7s %7s" clock flops gated share]
foreach name $clocks {
  set total 0
  set gated 0
  foreach instance [dict keys [dict get $arrivals $name]] {
    incr total
    incr gated [lindex [dict get $paths $instance] 2]
  }
  set share [expr {100.0 * $gated / $total}]
  puts [format "%-6s %7d %7d %6.1f%%" $name $total $gated $share]
  puts [format "FIGURE %s_gated_flop_pct_%s %.1f" $name $corner $share]
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $corner: $message"
  }
  exit 1
}
puts "PASS: $corner: clock report"
