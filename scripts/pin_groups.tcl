# Experiment for finding 2 of the closure (run record "Pin channels"), not part of the flow: the flow's regions
# (flow/regions.tcl), and besides them regions and groups that bind the cells on each SRAM's signal pins (the driver
# of each input pin, the loads of each output pin) to the pin channel in front of its pin edge in global placement;
# SRAMs whose pins face each other share their channel's region, and the tag SRAM is left out. Given to a run in
# place of the flow's script, as POST_TAPCELL_TCL; the flow's release_region.tcl removes every group after global
# placement, as it does the multiplier's.
# Cells on a net that reaches more than one SRAM, and loads of an output net with more than PIN_GROUP_MAX_LOADS
# loads, stay free.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow regions.tcl]
set block [ord::get_db_block]
set max_loads [expr {[info exists ::env(PIN_GROUP_MAX_LOADS)] ? $::env(PIN_GROUP_MAX_LOADS) : 4}]
set halo 1.0
# the depth of the strip in front of each pin edge: half a pin channel less the halo
set depth [expr {$zone::pin_channel / 2 - $halo}]

# PIN_GROUP_MODE unit: instead, the registers of the node cache (u_node_cache) in one region over the node-cache
# zone and PIN_GROUP_UNIT_MARGIN um of the datapath, and those of staging and the MAC buffer (u_staging,
# u_mac_buffer) in one over the staging zone and as much of the datapath; only registers keep their unit's name
# after synthesis, and the logic between them follows them by wire length
set mode [expr {[info exists ::env(PIN_GROUP_MODE)] ? $::env(PIN_GROUP_MODE) : "pins"}]
if {$mode eq "unit"} {
  set margin [expr {[info exists ::env(PIN_GROUP_UNIT_MARGIN)] ? $::env(PIN_GROUP_UNIT_MARGIN) : 30.0}]
  set bottom [expr {$zone::core_bottom + 2 * 0.27}]
  set top [expr {$zone::core_top - 2 * 0.27}]
  set snap {{x} {expr {$::zone::core_left + round(($x - $::zone::core_left) / 0.054) * 0.054}}}
  set zones [list \
    node_unit [apply $snap $zone::register_zone_end] [apply $snap [expr {$zone::datapath_start + $margin}]] {u_node_cache.*} \
    staging_unit [apply $snap [expr {$zone::staging_zone_start - $margin}]] [apply $snap $zone::core_right] \
      {u_staging.* u_mac_buffer.*}]
  foreach {name left right patterns} $zones {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
          break
        }
      }
    }
    if {![llength $members]} {
      error "pin_groups: no register matches $patterns"
    }
    puts [format "pin_groups: %s: %d registers, %.1f um2 in %.2f..%.2f x %.2f..%.2f um" $name [llength $members] \
      $area $left $right $bottom $top]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] \
      [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
  return
} elseif {$mode ne "pins"} {
  error "pin_groups: PIN_GROUP_MODE is $mode, not pins or unit"
}
set taken [dict create]
set channel_members [dict create]
set channel_boxes [dict create]
set channel_srams [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 9} {
  error "pin_groups: [llength $srams] SRAMs, not 9"
}
foreach inst $srams {
  # the tag SRAM's pins face the controller across the datapath's edge, not a channel; its region alone kept the
  # global placer from converging (its overflow stayed at 1.48 until GPL-0305, run record "Pin channels")
  if {[string match *u_tags* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  # the fakeram pins lie on the west edge in R0 and on the east edge in MY
  switch $orient {
    R0 {
      set right [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
      set left [expr {$right - $depth}]
    }
    MY {
      set left [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
      set right [expr {$left + $depth}]
    }
    default {
      error "pin_groups: [$inst getName] in $orient"
    }
  }
  set members {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set blocks 0
    set loads 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr blocks
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$blocks > 1} {
      continue
    }
    if {[$iterm isOutputSignal] && $loads > $max_loads} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [dict exists $taken [$cell getName]]} {
        continue
      }
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        dict set taken [$cell getName] 1
        lappend members $cell
      }
    }
  }
  set x0 [expr {$zone::core_left + round(($left - $zone::core_left) / 0.054) * 0.054}]
  set x1 [expr {$zone::core_left + round(($right - $zone::core_left) / 0.054) * 0.054}]
  # the channel in front of the pin edge, by its middle, which two SRAMs whose pins face each other share
  set key [expr {round($orient eq "MY" ? $left - $halo + $zone::pin_channel / 2 : $right + $halo - $zone::pin_channel / 2)}]
  dict lappend channel_members $key {*}$members
  dict lappend channel_boxes $key [list $x0 $bottom $x1 $top]
  dict lappend channel_srams $key [$inst getName]
}
# one region and group for each channel, over the boxes of its SRAMs: one region per SRAM, half a channel wide,
# made the global placer diverge (GPL-0305, run record "Pin channels")
dict for {key members} $channel_members {
  set boxes [dict get $channel_boxes $key]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set area 0.0
  foreach cell $members {
    set master [$cell getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set name pins_$key
  puts [format "pin_groups: %s (%s): %d cells, %.1f um2 in %.2f..%.2f x %.2f..%.2f um (%.0f%% of it)" $name \
    [join [dict get $channel_srams $key] " "] [llength $members] $area $x0 $x1 $y0 $y1 \
    [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
  if {![llength $members]} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
    [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach cell $members {
    $group addInst $cell
  }
}
