# How far the logic on each SRAM's pins sits from them, and the worst setup slack into and out of each SRAM, on a
# placed database (finding 2 of the closure: the SRAM pin channels and the logic that drives them). Run through the
# flow's environment (make sram-reach VARIANT=NAME SRAM_REACH_DB=3_place.odb), which reads that database of
# VARIANT with its SDC; the slack is on placement estimates with ideal clocks, at the slow corner.
# For every signal pin of every SRAM it takes the cells on the pin's net: the driver of an input pin, the loads of
# an output pin, and for an input pin also the cells that drive the driver's inputs (the second level). Distance is
# Manhattan, from the pin's shape to the cell's origin, in um. Fails on a missing database or an SRAM without pins.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(SRAM_REACH_DB)
if {![file exists $::env(RESULTS_DIR)/$stem]} {
  error "sram_reach: no $::env(RESULTS_DIR)/$stem"
}
set sdc [file rootname $stem].sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 3_place.sdc
}
load_design $stem $sdc
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc cell_xy {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc quantiles {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {!$n} {
    return "    -      -      -"
  }
  set median [lindex $values [expr {$n / 2}]]
  set p90 [lindex $values [expr {min($n - 1, int(0.9 * $n))}]]
  return [format "%6.1f %6.1f %6.1f" $median $p90 [lindex $values end]]
}
proc min_of {values} {
  if {![llength $values]} {
    error "sram_reach: no slack read"
  }
  return [tcl::mathfunc::min {*}$values]
}
# the cells on a net other than EXCLUDE, as output (driver) or input (load) terminals
proc net_cells {net io exclude} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $exclude || [[$inst getMaster] isBlock]} {
      continue
    }
    if {($io eq "driver" && [$iterm isOutputSignal]) || ($io eq "load" && [$iterm isInputSignal])} {
      lappend found $inst
    }
  }
  return $found
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  error "sram_reach: no SRAM in $stem"
}
puts "sram_reach: $stem, distance in um from the pin (median / 90% / max)"
puts [format "sram_reach: %-44s %5s %-20s %-20s %-20s %8s %8s" sram x "drivers" "second level" "loads" \
  "in ps" "out ps"]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
  set driver_d {}
  set second_d {}
  set in_slack {}
  set out_slack {}
  set load_d {}
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    incr pins
    set here [pin_xy $iterm]
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[$iterm isInputSignal]} {
      lappend in_slack $slack
      foreach driver [net_cells $net driver $inst] {
        lappend driver_d [distance $here [cell_xy $driver]]
        foreach input [$driver getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} {
            continue
          }
          foreach second [net_cells [$input getNet] driver $driver] {
            lappend second_d [distance $here [cell_xy $second]]
          }
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      lappend out_slack $slack
      foreach load [net_cells $net load $inst] {
        lappend load_d [distance $here [cell_xy $load]]
      }
    }
  }
  if {!$pins} {
    error "sram_reach: [$inst getName] has no signal pin on a net"
  }
  set name [$inst getName]
  puts [format "sram_reach: %-44s %5.1f %-20s %-20s %-20s %8.1f %8.1f" $name [um [[$inst getBBox] xMin]] \
    [quantiles $driver_d] [quantiles $second_d] [quantiles $load_d] [min_of $in_slack] [min_of $out_slack]]
}
puts "sram_reach: whole design, placement estimates, slow corner:"
report_worst_slack -max -digits 2
report_tns -digits 1
