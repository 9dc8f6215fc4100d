# Core and die for the 4:1 outline at the target utilization, from a synthesized netlist with every flop counted
# as its scan twin. Prints the arithmetic that doc/floorplan.rst records and the values for flow/config.mk.
set target 0.46
set margin 1.08
set row 0.27
set design $::env(DESIGN_ODB)
if {![file exists $design]} {
  error "no database $design"
}
read_db $design
set db [ord::get_db]

set cells 0.0
set scan_extra 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  set cells [expr {$cells + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $area}]
  }
}
set needed [expr {($cells + $scan_extra + $macros) / $target}]

# die exactly four times as wide as high, the core a margin inside it and a whole number of rows high
set height [expr {(-6 * $margin + sqrt(36 * $margin * $margin + 16 * $needed)) / 8}]
set height [expr {ceil($height / $row) * $row}]
set width [expr {4 * ($height + 2 * $margin) - 2 * $margin}]
puts [format "cells %.0f um2, scan flops add %.0f um2, macros %.0f um2" $cells $scan_extra $macros]
puts [format "core needed %.0f um2 at %.0f%%" $needed [expr {100 * $target}]]
puts [format "CORE_WIDTH = %.2f" $width]
puts [format "CORE_HEIGHT = %.2f" $height]
puts [format "die %.2f x %.2f um, utilization %.1f%%" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] \
  [expr {100 * ($cells + $scan_extra + $macros) / ($width * $height)}]]
