foreach name {HANDOFF_ODB HANDOFF_DIR HANDOFF_CORNER LIB_FILES MODEL_SDC RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(HANDOFF_ODB) $::env(MODEL_SDC) $::env(RCX_RULES) {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    error "no $file"
  }
}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# one corner in the session
# With the slow and the fast Liberty loaded together, the fast model takes the slow clock-to-output.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# parasitics, extracted as the final report does
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/nilgai_cse.$corner.spef
read_spef $out/nilgai_cse.$corner.spef

# mode func with propagated clocks, from the copy of the constraints without set_driving_cell
# write_timing_model would count the driving cell of the clock port into every arc.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name nilgai_cse_$corner -cell_name nilgai_cse $out/nilgai_cse.$corner.lib
puts "model: $out/nilgai_cse.$corner.lib"
