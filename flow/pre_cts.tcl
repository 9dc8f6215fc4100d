source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# Before the tree: the SRAMs' clock pins leave the clock net, so that the tree builder balances the registers only
# and does not build a separate macro tree. post_cts.tcl hangs each SRAM on the register tree again.
set ::cse_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no connected clk pin"
  }
  set net [$iterm getNet]
  if {[$net getName] ne "clk"} {
    error "SRAM [$inst getName] is clocked by [$net getName], not by clk"
  }
  lappend ::cse_sram_clock_pins [$inst getName]
  $iterm disconnect
}
if {[llength $::cse_sram_clock_pins] != 9} {
  error "expected nine SRAM clock pins, found [llength $::cse_sram_clock_pins]"
}
puts "pre_cts: [llength $::cse_sram_clock_pins] SRAM clock pins taken off clk for the tree build"

# one gate for each leaf cluster of registers on clk
cse_split_gates $::env(CLOCK_GATE_MAX_SINKS) $::env(CLOCK_GATE_MAX_DIAMETER) $::env(CLOCK_GATE_SPLIT_CELL) clk

# The hclk gates stay whole (clock_gates.tcl) and get a tree of their own below them: the tree builder builds a
# tree only on the nets that -clk_nets lists, and an unlisted gated net drives its registers from the gate alone
# (up to 46 registers, 128.9 ps of clock-pin slew at TT, against 60).
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat {clk hclk} [cse_gated_nets hclk]]]]
puts "pre_cts: clock_tree_synthesis $::env(CTS_ARGS)"

# legal places before the tree: the tree builder drops one of two sinks that share a location
detailed_placement
