source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays become one register per element before synthesis, which would otherwise widen an array's words
# into one register (opt_mem_widen) and number its flops in a way that no longer names the RTL element
yosys proc
memory_collect
memory_map

# hierarchy kept for the multiplier, the MAC engine and the round units
foreach name $::env(SYNTH_KEEP_MODULES) {
  set found [tee -q -s result.string select -list-mod =$name =$name\$*]
  if {[string trim $found] eq ""} {
    error "SYNTH_KEEP_MODULES names $name, which the design does not contain"
  }
  setattr -mod -set keep_hierarchy 1 =$name =$name\$*
}

# coarse synthesis, then flatten around the kept modules
synth -run :fine
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates on every enabled bank of CLOCK_GATE_MIN_BITS or more
# yosys can only tie the test enable, so SE is tied low here and moved to scan_en before floorplanning
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_BITS)

# flops and latches; SLVT is kept back for timing repair
set synth_dont_use $lib_dont_use_args
foreach cell $::env(SYNTH_DONT_USE) {
  lappend synth_dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$synth_dont_use
opt

# logic
setundef -zero
abc -script $abc_script {*}$lib_args {*}$synth_dont_use -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
