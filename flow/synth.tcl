source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays become one register per element before synthesis, which would otherwise widen an array's words
# into one register (opt_mem_widen) and number its flops in a way that no longer names the RTL element
yosys proc
memory_collect
memory_map

# Each unit's local reset register (rst_q <= rst) stays its own flop. They all sample the same synchronized reset, so
# opt_merge made one flop of them (u_sync.rst_q in the second pass), whose fan-out over the whole strip went through five
# buffers ahead of the enable logic of the clock gates and was the worst setup path after the ECO
# (runs/eco_threshold.rst).
foreach name $::env(SYNTH_KEEP_REGISTERS) {
  set found [tee -q -s result.string select -list c:\$driver\$$name]
  if {[string trim $found] eq ""} {
    error "SYNTH_KEEP_REGISTERS names $name, whose register the design does not contain"
  }
  puts "keep: [llength [split [string trim $found] \n]] registers $name"
  setattr -set keep 1 c:\$driver\$$name
}

# hierarchy kept for the multiplier, the MAC engine and the round units
foreach name $::env(SYNTH_KEEP_MODULES) {
  set found [tee -q -s result.string select -list-mod =$name =$name\$*]
  if {[string trim $found] eq ""} {
    error "SYNTH_KEEP_MODULES names $name, which the design does not contain"
  }
  setattr -mod -set keep_hierarchy 1 =$name =$name\$*
}

# coarse synthesis, then flatten around the kept modules
# No state machine is re-encoded, so that every register of the netlist has its partner in the RTL for the
# equivalence check. The fsm pass had made five one-hot flops of the three-bit state of cse_ahb.
synth -nofsm -run :fine
synth -nofsm -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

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
