# Global routing of the patch's nets on route_scratch.def of eco/route_hold.tcl, where every other wire is special
# wiring and so blockage; the guides go to route.guide for eco/route_window.py and eco/route_detail.tcl. Timing is
# loaded only so that global routing finds the clock nets and keeps them on the clock layers.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_RECORDS)/route_scratch.def
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_iterations 30 -verbose
write_guides $::env(ECO_RECORDS)/route.guide
