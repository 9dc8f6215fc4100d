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
