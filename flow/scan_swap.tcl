# every flop becomes its scan twin (DFFHQNxN to SDFHxN, same drive and Vt); scan_replace crashes on this
# platform. SE goes to scan_en now, SI is stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin here"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # the flop is rebuilt under its own name, on its own nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Replaced $swapped flops by scan flops."
