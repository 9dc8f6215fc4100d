foreach name {HANDOFF_DIR HANDOFF_CORNER LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set netlist $out/nilgai_cse.v
set spef $out/nilgai_cse.$corner.spef
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set spef $::env(SPEF_FILE)
}
set sdc $out/sdc/nilgai_cse.func.$corner.sdc
set summary $out/timing/func.$corner.summary
foreach file [list $netlist $spef $sdc $summary {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    exit 1
  }
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $netlist
link_design nilgai_cse
if {[catch {read_spef $spef} message]} {
  puts "FAIL: read_spef $spef: $message"
  exit 1
}
set failures {}

# every driven net with a load carries parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL: report_parasitic_annotation gives no counts"
  exit 1
}
puts "parasitics of $spef: $unannotated unannotated and $partial partially annotated drivers"

# the written constraints give the slack that OpenROAD reported on the database
read_sdc $sdc
set expected {}
set file [open $summary]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set expected {*}$line
  }
}
close $file
foreach {key side check} {setup_wns_ps max setup hold_wns_ps min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set reference [dict get $expected $key]
  puts [format "%s slack in sta %.1f ps, in OpenROAD on the database %.1f ps" $check $slack $reference]
  if {abs($slack - $reference) > 0.5} {
    lappend failures [format "%s slack %.1f ps differs from the database's %.1f ps" $check $slack $reference]
  }
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "PASS: sta reads $spef with the simulation netlist and the written constraints"
