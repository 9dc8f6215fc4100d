set results $::env(RESULTS_DIR)
set out $::env(WIRE_RC_DIR)
set label $::env(WIRE_RC_LABEL)
file mkdir $out

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

# pin capacitances at the slow corner, before the fast libraries are read
set stream [open $out/pins.txt w]
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    puts $stream "[get_name $cell] [get_name $pin] [get_property $pin direction] [get_property $pin capacitance]"
  }
}
close $stream

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)

# trial values replace the ones from the layer file
if {[info exists ::env(WIRE_RC_SIGNAL)] && $::env(WIRE_RC_SIGNAL) ne ""} {
  lassign $::env(WIRE_RC_SIGNAL) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}
if {[info exists ::env(WIRE_RC_CLOCK)] && $::env(WIRE_RC_CLOCK) ne ""} {
  lassign $::env(WIRE_RC_CLOCK) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

proc report_parasitics_timing {prefix} {
  set stream [open $prefix.summary w]
  foreach {scene check} {slow max fast min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check]]
    puts $stream [format "%s %s wns %.2f tns %.2f" $scene $check $worst $total]
  }
  close $stream
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1 > $prefix.paths
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1 >> $prefix.paths
  report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -corner fast -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
  # the same endpoints under every set of parasitics
  if {[info exists ::env(WIRE_RC_ENDPOINTS)] && $::env(WIRE_RC_ENDPOINTS) ne ""} {
    set endpoints [get_pins $::env(WIRE_RC_ENDPOINTS)]
    report_checks -path_delay max -corner slow -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
      -format end -digits 1 > $prefix.endpoints
    report_checks -path_delay max -corner slow -to [lindex $endpoints 0] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $prefix.endpoint.rpt
  }
}

# estimated wires
estimate_parasitics -placement -spef_file $out/$label.spef
report_parasitics_timing $out/$label

# extracted wires, with the clock nets that the fit needs
if {$label eq "estimated"} {
  set stream [open $out/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $stream [$net getName]
    }
  }
  close $stream

  read_spef -corner slow $results/6_final.spef
  read_spef -corner fast $results/6_final.spef
  report_parasitics_timing $out/extracted
}

# values in force, for the fit
set scene [sta::cmd_scene]
set stream [open $out/$label.wire_rc w]
puts $stream "signal [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]"
puts $stream "clock [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]"
close $stream
