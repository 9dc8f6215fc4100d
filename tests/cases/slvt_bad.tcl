# a placed database with two cells in five swapped to SLVT, over the 32% that check_slvt.tcl allows
read_db $::env(DESIGN_ODB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr count] % 5 < 2} {
    $inst swapMaster $twin
  }
}
odb::write_db $db $::env(CASE_ODB)
