# a placed database with one fault of each kind that check_floorplan.tcl must report
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# a node SRAM turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# bit 5 of the restore return moved away from its south partner
set pin [lindex [[$block findBTerm {l2_rr_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[$box xMin] + 480}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [$box yMin] [expr {$x + 24}] [$box yMax]

# a scan chain broken after its first flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a buffer pushed against the east side of the tag SRAM, inside its keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set tag [$inst getBBox]
  }
}
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set x [expr {[$core xMin] + (([$tag xMax] + [ord::microns_to_dbu 0.2] - [$core xMin]) / $site) * $site}]
set y [expr {[$core yMin] + (([$tag yMin] + [ord::microns_to_dbu 5.0] - [$core yMin]) / $row) * $row}]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    break
  }
}

# a signal net with a wire on M8, above the signal layers
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
    $encoder addPoint [ord::microns_to_dbu 10.0] [ord::microns_to_dbu 20.0]
    $encoder addPoint [ord::microns_to_dbu 30.0] [ord::microns_to_dbu 20.0]
    $encoder end
    break
  }
}

odb::write_db [ord::get_db] $::env(CASE_ODB)
