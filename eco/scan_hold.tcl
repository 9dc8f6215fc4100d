# Hold of every new scan link in shift mode at the fast corner, on the scan database with the placement's wire
# estimate, before the ECO is routed. The links into the new flops run between clock branches, which the release's
# scan order kept apart where it could (finding E2 of the design review). Fails when any link is under
# ECO_HOLD_MARGIN, in the SDC's unit (ps). ECO_SCAN_NETS lists the changed scan nets written by eco/scan.tcl.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) FF
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

set inputs {}
set input [open $::env(ECO_SCAN_NETS)]
while {[gets $input name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scan_hold: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs "[[$iterm getInst] getName]/SI"
    }
  }
}
close $input
if {![llength $inputs]} {
  error "scan_hold: no scan inputs on the changed nets"
}

set margin $::env(ECO_HOLD_MARGIN)
set worst 1e9
set worst_pin ""
set short 0
set slacks {}
foreach name [lsort -unique $inputs] {
  set pin [get_pins $name]
  set paths [find_timing_paths -path_delay min -to $pin]
  if {![llength $paths]} {
    error "scan_hold: no hold path to $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  lappend slacks [list $name $slack]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $name
  }
  if {$slack < $margin} {
    incr short
    puts [format "scan_hold: %s hold slack %.1f ps, under the margin of %.1f ps" $name $slack $margin]
  }
}
puts [format "scan_hold: %d new scan links, worst hold slack %.1f ps at %s (shift, fast corner, placement estimate)" \
  [llength [lsort -unique $inputs]] $worst $worst_pin]
foreach entry [lrange [lsort -real -index 1 $slacks] 0 7] {
  puts [format "scan_hold:   %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry $slacks {
  if {[string match *error_count* [lindex $entry 0]] || [string match *select_error_count* [lindex $entry 0]]} {
    puts [format "scan_hold:   new flop %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded -digits 4
if {$short} {
  puts "scan_hold: FAIL, $short links under the margin"
  exit 1
}
puts "scan_hold: PASS"
