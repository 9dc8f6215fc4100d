export DESIGN_NAME = nilgai_cse
export DESIGN_NICKNAME = nilgai_cse
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# sources, in the order that design.json gives
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export VERILOG_FILES
export SDC_FILE = $(FLOW_DIR)/constraints/nilgai_cse.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries: LVT first, SLVT for repair, SRAM macros with their typical view at both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = cse_gf64_mul cse_mac cse_aes_round
# registers kept apart in every unit, which synthesis would merge (flow/synth.tcl)
export SYNTH_KEEP_REGISTERS = rst_q
export SYNTH_ARGS = -noabc
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_GATE_MIN_BITS = 8

# floorplan: outline from the first scan netlist, see doc/floorplan.rst
export CORE_WIDTH = 479.52
export CORE_HEIGHT = 118.26
export CORE_MARGIN = 1.08
export DIE_AREA := 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
export CORE_AREA := $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN)" | bc)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/clock_gate_test.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export MAC_REGION_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_region.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree: SRAM clock pins off the net while the register tree is built, then on it (pre_cts.tcl, post_cts.tcl);
# clk gates split to one per leaf cluster, hclk gates with a tree below each; a BUFx12 tree whose wires are
# estimated on M5 (layer_rc.tcl); early leaves delayed to the mean; design and timing repair at both corners after
# the tree
# The tree builder takes the gates as macro sinks and the ungated registers as a tree of their own (clk_regs), and
# padded that tree with two delay buffers to the gates' clock pins: those registers then came 115 to 170 ps after the
# gates' clock pins and launched the worst setup paths of the second pass. No delay buffers here
# (-delay_buffer_derate 0); the early leaves are padded to the mean after the tree (post_cts.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CLOCK_GATE_MAX_SINKS = 12
export CLOCK_GATE_MAX_DIAMETER = 20
export CLOCK_GATE_SPLIT_CELL = ICGx2_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-sink_clustering_size 12 -sink_clustering_max_diameter 30 \
	-macro_clustering_size 12 -macro_clustering_max_diameter 30 \
	-delay_buffer_derate 0
export SRAM_CLOCK_MARGIN = 20
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 28
export CLOCK_BALANCE_THRESHOLD = 14
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing: signals on M2 to M7 with M1 for pin access, the tree on M4 to M7; antennas repaired after global and
# detailed routing; each corner reads the extracted parasitics in the final report
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# The stock repair at global route is off: its hold repair on global-route parasitics inserted a buffer every few
# seconds with 5,156 endpoints to go. grt_repair.tcl repairs slew, capacitance and setup there, and hold only where
# misses are left, then routes the repaired design again in full and repairs slew, setup and hold once more.
export SKIP_INCREMENTAL_REPAIR = 1
# Global routing assigns layers by resistance as well as congestion. Without it the tree database's global route
# read -132.2 ps of setup and -85.5 ps of hold at SS, and 579 clock pins more than 40 ps after the mean, the latest
# +118.9 ps; with it +2.1 ps, -25.7 ps and 67 pins, the latest +52.2 ps, as the estimates have it (+53.7 ps). By
# the platform's layer values M6 and M7 have 0.26 to 0.62 times the resistance of M2 to M4 per um
# (runs/fourth_pass.rst). grt_repair.tcl and eco.tcl route with it too.
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export GRT_REPAIR_TNS_PERCENT = 20
# edges over capacity that the global route after repair may leave to detailed routing (grt_repair.tcl)
export GRT_REPAIR_MAX_OVERFLOW = 20
# slew limit kept in hand, in percent, by design repair on the final global route (grt_repair.tcl): on the fifth
# pass the routed nets came out up to 15% slower than that route had them (runs/fifth_pass.rst)
export GRT_FINAL_SLEW_MARGIN = 20
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# the platform has no layout for the fakeram macros; the GDS holds them as empty cells, black boxes at sign-off
export GDS_ALLOW_EMPTY = fakeram.*

# every stage: the stock metric reports take minutes each at this size; the hooks write the reports that are read
export SKIP_REPORT_METRICS = 1
