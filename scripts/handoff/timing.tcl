foreach name {HANDOFF_ODB HANDOFF_DIR HANDOFF_CORNER HANDOFF_MODE LIB_FILES SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set spef $out/nilgai_cse.$corner.spef
foreach file [list $::env(HANDOFF_ODB) $::env(SDC_FILE) $spef {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    error "no $file"
  }
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
# clk and hclk have no common period; their crossings are bounded by set_max_delay
suppress_message STA 1010

# the constraints of the mode as closed, with the reference registers that the mean clock arrival chose here
write_sdc -digits 3 $out/sdc/nilgai_cse.$mode.$corner.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]

# ports by the edge that their pin stands on
set edges {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  dict lappend edges $edge [$bterm getName]
}
if {[llength [dict get $edges east]]} {
  error "ports on the east edge: [dict get $edges east]"
}

# path reports; a path that meets an SRAM pin rests on the SRAMs' typical-only view and is marked as an estimate
set report $out/timing/$mode.$corner.rpt
set summary $out/timing/$mode.$corner.summary
file delete $report
set summary_file [open $summary w]
proc figure {key value} {
  puts $::summary_file "$key $value"
  puts "$::mode $::corner $key $value"
}

proc estimated {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[[[$pin instance] cell] name] in $::srams} {
      return 1
    }
  }
  return 0
}

# path ends die with the next search, so everything is taken from them before report_checks runs
proc paths {key title args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] [expr {[estimated $end] ? "estimate" : ""}]]
  }
  tee -append -quiet -file $::report [list puts "\n$title"]
  if {![llength $rows]} {
    figure $key none
    tee -append -quiet -file $::report {puts "no path"}
    return
  }
  tee -append -quiet -file $::report [list report_checks {*}$args -group_path_count 1 -format full_clock_expanded \
    -digits 1 -fields {slew cap fanout}]
  set file [open $::report a]
  puts $file [format "%-48s %-48s %9s" startpoint endpoint slack]
  foreach row $rows {
    puts $file [format "%-48s %-48s %9.1f %s" {*}$row]
  }
  close $file
  lassign [lindex $rows 0] start end slack mark
  figure $key [string trim [format "%.1f %s" $slack $mark]]
}

tee -quiet -file $report [list puts "nilgai_cse, mode $mode, corner $corner, parasitics $spef"]
tee -append -quiet -file $report {puts "slacks marked estimate rest on a path through an SRAM pin, whose view is typical-only with a 10% derate"}
tee -append -quiet -file $report {report_tns}
paths setup_worst_ps "worst setup path" -path_delay max
paths hold_worst_ps "worst hold path" -path_delay min

set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach edge {north south west} {
  set inputs {}
  set outputs {}
  foreach name [dict get $edges $edge] {
    set port [get_ports $name]
    if {$port in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  figure ${edge}_ports "[llength $inputs] in, [llength $outputs] out"
  foreach {check delay} {setup max hold min} {
    if {[llength $inputs]} {
      paths ${edge}_input_${check}_ps "$edge edge, inputs, $check" -path_delay $delay -from $inputs
    }
    if {[llength $outputs]} {
      paths ${edge}_output_${check}_ps "$edge edge, outputs, $check" -path_delay $delay -to $outputs
    }
  }
}

# clock insertion at the register clock pins, midway between early and late, and its spread
proc summary_of {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $minimum $mean $maximum]
}

set file [open $report a]
puts $file "\nclock insertion at the register clock pins, ps (min, mean, max, spread)"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} continue
    set time [expr {($early + $late) / 2.0}]
    if {[[[$pin instance] cell] name] in $srams} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  if {![llength $registers]} {
    close $file
    error "clock $name reaches no register"
  }
  lassign [summary_of $registers] minimum mean maximum
  puts $file [format "%-5s registers %6d  %7.1f %7.1f %7.1f %7.1f" $name [llength $registers] $minimum $mean $maximum \
    [expr {$maximum - $minimum}]]
  figure ${name}_insertion_ps [format "%.1f %.1f %.1f" $minimum $mean $maximum]
  figure ${name}_spread_ps [format "%.1f" [expr {$maximum - $minimum}]]
  if {[llength $macros]} {
    lassign [summary_of $macros] minimum mean maximum
    puts $file [format "%-5s SRAMs     %6d  %7.1f %7.1f %7.1f %7.1f" $name [llength $macros] $minimum $mean $maximum \
      [expr {$maximum - $minimum}]]
    figure ${name}_sram_insertion_ps [format "%.1f %.1f %.1f" $minimum $mean $maximum]
  }
}
close $file

# report_clock_skew -clocks fails in this OpenSTA build, so every clock is reported at once
tee -append -quiet -file $report {puts "\nreport_clock_skew, setup"}
tee -append -quiet -file $report {report_clock_skew -setup -digits 1}
tee -append -quiet -file $report {puts "\nreport_clock_skew, hold"}
tee -append -quiet -file $report {report_clock_skew -hold -digits 1}

figure setup_wns_ps [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure hold_wns_ps [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary_file
puts "timing: $report"
