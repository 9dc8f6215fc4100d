source [file join [file dirname [info script]] zones.tcl]
set block [ord::get_db_block]

# the MAC multiplier's cells, through every kept cse_gf64_mul module
set members {}
foreach modinst [$block getModInsts] {
  if {[string match cse_gf64_mul* [[$modinst getMaster] getName]]} {
    lappend members {*}[[$modinst getMaster] getInsts]
  }
}
if {![llength $members]} {
  error "no cse_gf64_mul instance in the design"
}
set member_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# a region in the middle of the datapath, over the full height less two rows each side, wide enough to hold the
# multiplier at MAC_REGION_DENSITY; its group binds the multiplier's cells to it in global placement
set density $::env(MAC_REGION_DENSITY)
set bottom [expr {$zone::core_bottom + 2 * 0.27}]
set top [expr {$zone::core_top - 2 * 0.27}]
set width [expr {$member_area / $density / ($top - $bottom)}]
set center [expr {($zone::datapath_start + $zone::datapath_end) / 2}]
set left [expr {$zone::core_left + round(($center - $width / 2 - $zone::core_left) / 0.054) * 0.054}]
set right [expr {$zone::core_left + round(($center + $width / 2 - $zone::core_left) / 0.054) * 0.054}]
puts [format "MAC multiplier: %d cells, %.0f um2, region %.2f to %.2f um (%.1f um wide) at %.0f%% density" \
  [llength $members] $member_area $left $right [expr {$right - $left}] [expr {100 * $density}]]

set region [odb::dbRegion_create $block mac_multiplier]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
  [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
set group [odb::dbGroup_create $region mac_multiplier]
foreach inst $members {
  $group addInst $inst
}

# the placer spreads to its global target density everywhere, so a partial blockage holds the region near its own.
# It allows ten points more than the sizing density, for the buffers that placement keeps or adds.
create_blockage -region [list $left $bottom $right $top] -max_density [expr {round(100 * $density) + 10}]
