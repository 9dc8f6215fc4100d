# times in ps, capacitances in fF
# SIGNOFF_MODE selects func or shift. The implementation flow sets neither: it leaves scan_en free and gives both
# the functional and the scan ports their budgets, so that functional and shift paths are repaired together.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 941
  set fabric_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
if {$mode eq "func"} {
  # scan_en is low in functional operation, which closes every scan mux and leaves the clock gates to their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high for the whole of a shift, which selects every scan input and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {reference inputs outputs delay} {
  set_input_delay {*}$reference -max $delay $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $delay $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

proc hold_still {inputs outputs} {
  # ports that the mode does not use hold their value throughout it, so only their wire delay is bounded
  set_max_delay 941 -ignore_clock_latency -from $inputs
  set_max_delay 941 -ignore_clock_latency -to $outputs
  # a port that holds still has no hold relation to the clocks
  set_false_path -hold -from $inputs
  set_false_path -hold -to $outputs
}

# north edge (L2 slice), south edge (frame-buffer partition), west edge (AHB-Lite and interrupt)
set north_inputs [get_ports -filter "direction == input" l2_*]
set north_outputs [get_ports -filter "direction == output" l2_*]
set south_inputs [get_ports -filter "direction == input" fb_*]
set south_outputs [get_ports -filter "direction == output" fb_*]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
if {$mode ne "shift"} {
  budget $core $north_inputs $north_outputs 376
  budget $core $south_inputs $south_outputs 423
  budget $fabric $ahb_inputs $ahb_outputs 1250
} else {
  hold_still [concat $north_inputs $south_inputs $ahb_inputs] [concat $north_outputs $south_outputs $ahb_outputs]
}

# scan chains, 40% of the shift period; chain 15 holds the fabric-clock flops, the others the core-clock flops
set core_scan_inputs {}
set core_scan_outputs {}
for {set i 0} {$i < 15} {incr i} {
  lappend core_scan_inputs [get_ports "scan_in\[$i\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$i\]"]
}
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]
if {$mode ne "func"} {
  budget $core $core_scan_inputs $core_scan_outputs [expr {0.4 * $core_period}]
  budget $fabric $fabric_scan_inputs $fabric_scan_outputs [expr {0.4 * $fabric_period}]
} else {
  hold_still [concat $core_scan_inputs $fabric_scan_inputs] [concat $core_scan_outputs $fabric_scan_outputs]
}
if {$mode eq "flow"} {
  # scan_en is held through every shift and every capture, and neither sign-off mode times it (func holds it low,
  # shift high), so the flow gives its setup paths one shift period instead of one core period. Its hold paths keep
  # the budget of the other scan ports, so that shift paths still get hold repair.
  set_input_delay {*}$core -max [expr {$core_period - 10000}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# resets, each launched from its own domain's clock so that its path is timed at all
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
# rst_n and hresetn are asynchronous and enter through two-flop synchronizers, so only their wire delay is bounded
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous reset edge has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock-domain crossings
# clk and hclk are asynchronous. Every crossing is a toggle through two synchronizer flops with its data held
# meanwhile, so the path is bounded to one core period instead of being timed between the clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
