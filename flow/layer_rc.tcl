source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the grid analysis; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the clock tree is routed on M4 and above (MIN_CLK_ROUTING_LAYER); its wires are estimated at M5's values, not the
# platform's 51 ohm/mm average
set_wire_rc -clock -layer M5
