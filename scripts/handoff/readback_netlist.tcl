foreach name {NETLIST NETLIST_KIND LEF_FILES VIEW_COUNTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set netlist $::env(NETLIST)
set kind $::env(NETLIST_KIND)
foreach file [list $netlist $::env(VIEW_COUNTS) {*}$::env(LEF_FILES)] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    exit 1
  }
}
set counts [open $::env(VIEW_COUNTS)]
set expected [dict create]
foreach line [split [read $counts] "\n"] {
  if {[llength $line] >= 2} {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
}
close $counts
switch $kind {
  simulation {set instances [dict get $expected simulation_instances]; set ports [dict get $expected signal_ports]}
  lvs {
    set instances [dict get $expected lvs_instances]
    set ports [expr {[dict get $expected signal_ports] + [dict get $expected supply_ports]}]
  }
  default {error "NETLIST_KIND is $kind, not simulation or lvs"}
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[catch {read_verilog $netlist; link_design nilgai_cse} message]} {
  puts "FAIL: $netlist: $message"
  exit 1
}
set block [ord::get_db_block]
set failures {}

set found_instances [llength [$block getInsts]]
set found_ports [llength [$block getBTerms]]
if {$found_instances != $instances} {
  lappend failures "$found_instances instances, the database has $instances for this netlist"
}
if {$found_ports != $ports} {
  lappend failures "$found_ports ports, the database has $ports for this netlist"
}

# every cell on both supplies in the LVS netlist
set unpowered 0
if {$kind eq "lvs"} {
  foreach inst [$block getInsts] {
    foreach {pin net} {VDD VDD VSS VSS} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [string tolower $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        incr unpowered
        if {$unpowered <= 5} {
          lappend failures "[$inst getName] has its $pin pin off the $net net"
        }
      }
    }
  }
}

# pins without a net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open input pins have no net"
}

puts "$kind netlist $netlist: $found_instances instances, $found_ports ports, [llength [$block getNets]] nets"
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "PASS: OpenROAD reads and links the $kind netlist"
