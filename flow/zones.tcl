# zone boundaries along the strip, from the core box and the SRAM footprints; pins, macros, regions and the
# floorplan check share them
namespace eval zone {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  variable core_left [ord::dbu_to_microns [$core xMin]]
  variable core_right [ord::dbu_to_microns [$core xMax]]
  variable core_bottom [ord::dbu_to_microns [$core yMin]]
  variable core_top [ord::dbu_to_microns [$core yMax]]
  variable die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  variable die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

  proc macro_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no LEF for $name"
    }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }
  lassign [macro_size fakeram_256x128] node_width node_height
  lassign [macro_size fakeram7_256x32] tag_width tag_height
  lassign [macro_size fakeram_256x64] mac_width mac_height
  lassign [macro_size fakeram7_64x256] stage_width stage_height
  foreach name {node_width node_height tag_width tag_height mac_width mac_height stage_width stage_height} {
    variable $name [set $name]
  }

  # a channel between two SRAMs whose pins face each other, and the gap beside a pinless edge
  variable pin_channel 16.0
  variable macro_gap 2.0

  variable register_zone_end [expr {$core_left + 30.0}]
  variable node_zone_end [expr {$register_zone_end + 4 * $node_width + 2 * $pin_channel + $macro_gap + $tag_width}]
  variable staging_zone_end [expr {$core_right - 1.0}]
  variable staging_zone_start [expr {$staging_zone_end - 2 * $stage_width - $pin_channel}]
  variable datapath_start [expr {$node_zone_end + $macro_gap}]
  variable datapath_end [expr {$staging_zone_start - $macro_gap}]
  variable middle [expr {$die_width / 2}]
}
