# synthesis ties the clock gates' test enable low; they open for scan shift, so SE goes to scan_en
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the design"
}

set moved 0
set tied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue

  # a gate whose enable synthesis has tied to a constant leaves its registers unclocked or ungated
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend tied [$inst getName]
    }
  }

  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr moved

  # drop the tie cell once nothing else uses it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "Connected the test enable of $moved clock gates to scan_en."
if {[llength $tied]} {
  puts "Warning: [llength $tied] clock gates have a constant enable: $tied"
}
