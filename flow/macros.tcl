source [file join [file dirname [info script]] zones.tcl]
set block [ord::get_db_block]

# one instance of MASTER whose name matches PATTERN
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# the macros' pins all lie on their west edge in R0; MY turns them east. Positions snap to 2.16 um in y, where
# rows and the M4 tracks of the pins coincide, and to the site in x
proc place_sram {inst x y orientation} {
  set x [expr {$zone::core_left + round(($x - $zone::core_left) / 0.054) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# node cache: two facing pairs, each with a pin channel, the tag SRAM beside the second pair facing the controller
set node_banks {}
foreach inst [find_macros] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend node_banks [list [$inst getName] $inst]
  }
}
if {[llength $node_banks] != 4} {
  error "expected four node SRAMs, found [llength $node_banks]"
}
set node_banks [lmap entry [lsort -dictionary -index 0 $node_banks] {lindex $entry 1}]
set node_y [expr {($zone::core_bottom + $zone::core_top - $zone::node_height) / 2}]
set x $zone::register_zone_end
foreach inst $node_banks orientation {MY R0 MY R0} {
  place_sram $inst $x $node_y $orientation
  set x [expr {$x + $zone::node_width + ($orientation eq "MY" ? $zone::pin_channel : 0)}]
}
set tag [find_macro fakeram7_256x32 *]
place_sram $tag [expr {$x + $zone::macro_gap}] [expr {($zone::core_bottom + $zone::core_top - $zone::tag_height) / 2}] MY

# staging over MAC buffer in two columns facing a shared channel
set stage_banks {}
set mac_banks {}
foreach inst [find_macros] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {lappend stage_banks [list [$inst getName] $inst]}
    fakeram_256x64 {lappend mac_banks [list [$inst getName] $inst]}
  }
}
if {[llength $stage_banks] != 2 || [llength $mac_banks] != 2} {
  error "expected two staging and two MAC SRAMs"
}
set stage_banks [lmap entry [lsort -dictionary -index 0 $stage_banks] {lindex $entry 1}]
set mac_banks [lmap entry [lsort -dictionary -index 0 $mac_banks] {lindex $entry 1}]
set channel_west [expr {$zone::staging_zone_start + $zone::stage_width}]
set channel_east [expr {$channel_west + $zone::pin_channel}]
set mac_y [expr {$zone::core_bottom + 3.0}]
set stage_y [expr {$zone::core_top - 3.0 - $zone::stage_height}]
place_sram [lindex $stage_banks 0] [expr {$channel_west - $zone::stage_width}] $stage_y MY
place_sram [lindex $mac_banks 0] [expr {$channel_west - $zone::mac_width}] $mac_y MY
place_sram [lindex $stage_banks 1] $channel_east $stage_y R0
place_sram [lindex $mac_banks 1] $channel_east $mac_y R0
