# Writes the netlist for scripts/scan_shift.sh and the length that each chain must have. The lengths come from
# the flop count of each clock domain and the stitching rule, never from the chain wiring that the simulation
# is there to test.
set output $::env(SCAN_SHIFT_DIR)
set chains $::env(SCAN_CHAINS)

# design: a database, or a netlist linked against the LEFs
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  if {![file exists $::env(NETLIST)]} {
    error "no netlist $::env(NETLIST)"
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design nilgai_cse
} else {
  if {![file exists $::env(DESIGN_ODB)]} {
    error "no database $::env(DESIGN_ODB)"
  }
  read_db $::env(DESIGN_ODB)
}
set block [ord::get_db_block]

# the clock port behind a net, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain
set counts [dict create clk 0 hclk 0]
set errors 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "Error: [$inst getName] is a $master, which no chain can hold"
    incr errors
    continue
  }
  if {![string match SDFH* $master]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $counts $source]} {
    puts "Error: [$inst getName] is clocked from '$source', not from clk or hclk"
    incr errors
    continue
  }
  dict incr counts $source
}
if {$errors} {
  error "$errors flops fit no chain"
}
puts "Scan flops: [dict get $counts clk] on clk, [dict get $counts hclk] on hclk"

# chains 0 to n-2 share the core-clock flops, the first ones taking one more when they don't divide evenly;
# the last chain holds the fabric-clock flops
set core_chains [expr {$chains - 1}]
set core [dict get $counts clk]
set lengths {}
for {set i 0} {$i < $core_chains} {incr i} {
  lappend lengths [expr {$core / $core_chains + ($i < $core % $core_chains ? 1 : 0)}]
}
lappend lengths [dict get $counts hclk]
set file [open $output/lengths.txt w]
for {set i 0} {$i < $chains} {incr i} {
  puts $file "$i [lindex $lengths $i]"
}
close $file

# netlist without the physical cells, which have no model
if {![info exists ::env(NETLIST)] || $::env(NETLIST) eq ""} {
  set removed 0
  foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Left out $removed physical cells."
  write_verilog $output/nilgai_cse.v
}
