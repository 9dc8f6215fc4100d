# Holds a placed database to the rules that CI enforces on the flow: every endpoint constrained, no constraint
# that matches nothing, every macro legal and every supply connected
set design $::env(DESIGN_ODB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(PROJECT_DIR)/flow/constraints/nilgai_cse.sdc"}]
set libraries $::env(LIB_FILES)
foreach file [concat [list $design $sdc] $libraries] {
  if {![file exists $file]} {
    error "no $file"
  }
}
if {[llength $libraries] < 5} {
  error "LIB_FILES names [llength $libraries] libraries"
}
foreach library $libraries {
  read_liberty $library
}
read_db $design
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set block [ord::get_db_block]
set failures {}

# every warning of the timer is kept, to catch names that match nothing
set ::timer_warnings {}
rename sta::sta_warn sta::sta_warn_unrecorded
proc sta::sta_warn {id message} {
  lappend ::timer_warnings "STA-$id $message"
  sta::sta_warn_unrecorded $id $message
}

# constraints, in the flow's own mode and in the functional one; shift leaves the registers behind clock gates
# untimed in OpenSTA, since their gates' test enable is held at 1
foreach mode {flow func shift} {
  if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
  }
  set ::timer_warnings {}
  read_sdc $sdc
  foreach warning $::timer_warnings {
    if {[regexp {not found|matches nothing|no objects} $warning]} {
      lappend failures "$mode: $warning"
    }
  }
  if {$mode ne "shift"} {
    tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
      lappend failures "$mode: $count unconstrained endpoints"
    }
    foreach problem {"no clock" "multiple clocks" "combinational loop" "generated clocks"} {
      if {[string match "*$problem*" $report]} {
        lappend failures "$mode: check_setup reports $problem"
      }
    }
  }
}

# macros: fixed, inside the core, on the row and site grid, apart from each other
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend failures "no macro in the design"
}

# supplies: every instance on VDD and VSS, every grid shape joined
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr loose
      if {$loose <= 5} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
# the grid is judged with the SRAMs and tap cells on it; the other cells are not on their rows until detailed
# placement, so they leave this session's grid check
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no supply net $net"
    continue
  }
  if {[catch {tee -variable report -quiet [list check_power_grid -net $net]} message]} {
    lappend failures "supply $net: $message"
  } elseif {![string match "*All shapes on net $net are connected*" $report]} {
    lappend failures "supply $net: [string trim $report]"
  }
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "PASS: constraints match and cover every endpoint, [llength $macros] macros legal, supplies connected"
