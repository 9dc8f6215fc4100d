foreach name {HANDOFF_ODB HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(HANDOFF_ODB)]} {
  error "no database $::env(HANDOFF_ODB)"
}
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# abstract
# Each occupied layer, M1 to M9, becomes one obstruction over the block, so the chip routes nothing across it and
# meets it only at its pins.
write_abstract_lef -bloat_occupied_layers $out/nilgai_cse.lef

# masters by role: fillers hold no devices; taps and decaps have no signal pin but stay in the LVS netlist
set fillers {}
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    # the kit's decaps are of class CORE SPACER like the fillers, so the name decides
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    } elseif {$signals == 0 && ![$master isBlock]} {
      lappend supply_only [$master getName]
    }
  }
}

# netlists: one with supplies and every cell with devices for chip-level LVS, one of logic cells for simulation
write_verilog -include_pwr_gnd -remove_cells $fillers $out/nilgai_cse.lvs.v
write_verilog -remove_cells [concat $fillers $supply_only] $out/nilgai_cse.v

# counts for the read-back
set counts [dict create fillers 0 supply_only 0 logic 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fillers} {
    dict incr counts fillers
  } elseif {$name in $supply_only} {
    dict incr counts supply_only
  } elseif {[$master isBlock]} {
    dict incr counts macros
    dict incr counts logic
  } else {
    dict incr counts logic
  }
}
set signal_ports 0
set supply_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_ports
  } else {
    incr signal_ports
  }
}
set die [$block getDieArea]
set file [open $out/views.counts w]
puts $file "signal_ports $signal_ports"
puts $file "supply_ports $supply_ports"
puts $file "simulation_instances [dict get $counts logic]"
puts $file "lvs_instances [expr {[dict get $counts logic] + [dict get $counts supply_only]}]"
puts $file "macros [dict get $counts macros]"
puts $file [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $file
puts "fillers removed from both netlists: [join $fillers { }] ([dict get $counts fillers] cells)"
puts "supply-only cells kept for LVS only: [join $supply_only { }] ([dict get $counts supply_only] cells)"
puts "logic cells and macros: [dict get $counts logic], of which [dict get $counts macros] macros"
puts "ports: $signal_ports signal, $supply_ports supply"
