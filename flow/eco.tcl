# ECO stage on the routed database: setup and hold repair against the extracted parasitics at SS and FF, then
# incremental global routing and detailed routing of the nets that changed, and filler cells again. It reads ECO_INPUT
# (the base variant's 5_route.odb) and writes 6_1_fill.odb and 6_1_fill.sdc of its own variant, from which the
# flow's final report and GDS steps run unchanged. Four modes: slew (ECO_MODE=slew, flow/eco_slew.tcl) moves the
# driver of each net with a pin over its slew limit toward the centre of its loads and writes the database with its
# guides and no signal wires, for the flow's detailed route step; threshold (ECO_MODE=threshold) writes threshold
# swaps for setup to a file and needs no routing; clock (ECO_MODE=clock) writes threshold swaps of clock buffers for
# hold and for the tree's late leaves, also with no routing; repair (the default) repairs slew and capacitance, then
# setup by sizing and threshold, then hold by buffers, legalizes the changed cells only and routes the nets that
# changed (make eco-repair). make eco runs the slew round, the threshold rounds and the clock rounds, then the final
# report and GDS; the repair round's detailed route grew to 42 GB at a fifth of its first round on the second pass
# (runs/third_pass.rst) and is left out of it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
# ECO_CORNER (slow or fast) loads that corner alone (the libraries in ECO_LIB_FILES), as each sign-off session does: the SDC's port budgets count from
# the register nearest the mean clock arrival at every loaded corner, so a session with both corners can choose
# another reference register than sign-off and time the ports a few ps apart from it (run record "Sixth pass")
if {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne ""} {
  if {![info exists ::env(ECO_LIB_FILES)] || [llength $::env(ECO_LIB_FILES)] < 5} {
    error "eco: ECO_CORNER is $::env(ECO_CORNER), and ECO_LIB_FILES names no libraries of it"
  }
  foreach library $::env(ECO_LIB_FILES) {
    if {![file exists $library]} {
      error "eco: no $library"
    }
    log_cmd read_liberty $library
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
log_cmd read_db $::env(ECO_INPUT)

set eco_one_corner [expr {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne ""}]
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  if {$::eco_one_corner} {
    read_spef $spef
  } else {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}
# A session of one corner reads the extracted parasitics before the SDC, as sign-off does: the SDC chooses the
# register that the port budgets count from by the clock arrivals at the time it is read, and before extraction
# those arrivals have no wire delay (on the sixth pass the two-corner session chose u_fb_port.fb_wr_addr[21] where
# sign-off chose u_keystream.ctr[1][16], run record "Sixth pass").
if {$eco_one_corner} {
  eco_extract eco_before
}

# the project's SDC, with the tree built: the port budgets count from the mean arrival of this tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source $::env(LAYER_PARASITICS_FILE)

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set setup 0
  set hold 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    incr setup
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
    incr hold
  }
  puts "eco: $label, $setup setup and $hold hold paths with negative slack"
  puts "eco: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

if {![env_var_equals ECO_MODE clock] && ![env_var_equals ECO_MODE slew]} {
# Guides for every net first, with the flow's layers and adjustments. The resizer takes the wires of the nets
# that it changes from the global router, and the router's callbacks crash on changed cells unless it is set up
# (signal 11 in GlobalRouter::addDirtyNet). Detailed routing later keeps the wires of the nets that did not
# change.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
set route_args {-congestion_iterations 30 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend route_args -resistance_aware
}
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$route_args
}

if {!$eco_one_corner} {
  eco_extract eco_before
}
eco_report "routed database, extracted parasitics"

# Threshold mode: the swaps to SLVT twins that setup repair picks against the extracted parasitics are written to
# ECO_SWAPS, and flow/eco_apply.tcl makes them on the database in a session of its own. A twin has the same
# footprint and pins, so no wire and no filler changes. The swaps are not written from this session: the resizer
# needs the global route set up above (a swap without it crashed in GlobalRouter::addDirtyNet), and the router then
# takes the wires of every net on a swapped cell as dirty; ending its incremental route left 5,083 nets open.
if {[env_var_equals ECO_MODE clock]} {
  source $::env(ECO_CLOCK_TCL)
} elseif {[env_var_equals ECO_MODE slew]} {
  source $::env(ECO_SLEW_TCL)
} elseif {[env_var_equals ECO_MODE threshold]} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -repair_tns 100 -verbose
  set swaps [open $::env(ECO_SWAPS) w]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [dict get $before [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      puts $swaps [list [$inst getName] $old $new]
      incr swapped
    }
  }
  close $swaps
  puts "eco: $swapped threshold swaps written to $::env(ECO_SWAPS)"
} else {

  # instances with their masters and places, and nets with their pins, before repair
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_pins [$net getName] [eco_net_pins $net]
    }
  }

  # Nets that the resizer changes are routed globally as it goes; the others keep their extracted values.
  # Removing buffers crashed it here (signal 11 in Resizer::stitchTrees, from UnbufferMove), and buffering for
  # setup stopped it with RSZ-0074 (no global route to all pins of a net whose driver it had resized), with
  # placement estimates as well; so setup is repaired by sizing, threshold swaps and pin swaps only, and hold by
  # buffers.
  remove_fillers
  global_route -start_incremental
  repair_design_helper
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning
  repair_timing_helper -hold
  report_worst_slack -max
  report_worst_slack -min
  puts "eco: after repair, estimated on the changed nets: slew misses [sta::max_slew_violation_count],\
    capacitance misses [sta::max_capacitance_violation_count]"

  # only new and resized cells move in legalisation
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      dict set changed $name 1
    }
  }
  puts "eco: [dict size $changed] cells new, resized or moved"

  # the wires of every net on a changed cell, and of every net whose pins changed, are routed again
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"

  global_route -end_incremental

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd detailed_route {*}$arguments
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after detailed routing"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  eco_extract eco_after
  eco_report "after the ECO, extracted parasitics"
}
