# a database after clock tree synthesis with the tree of clk taken out again: every sink of its buffers back on the
# port net or on the output of the clock gate above, as before the tree was built, which clock_report.tcl must refuse
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# buffers of the tree from the port down, each with the net that its sinks go back to: the port net, or the
# output of the clock gate above it
set buffers {}
set queue [list $root $root]
while {[llength $queue]} {
  set queue [lassign $queue net anchor]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $inst $anchor
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend queue $net $anchor
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend queue $gated $gated
    }
  }
}
if {![llength $buffers]} {
  error "clk has no buffer below its port"
}

# sinks back onto their anchor nets, then the buffers and their nets removed
foreach {inst anchor} $buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $anchor
  }
}
foreach {inst anchor} $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "[expr {[llength $buffers] / 2}] buffers taken out of the tree of clk"
odb::write_db [ord::get_db] $::env(CASE_ODB)
