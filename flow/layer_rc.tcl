source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the grid analysis; values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# signal wires fitted to the extracted routed database, because the platform's averages estimated about 60% of its
# wire delay (run record Wire RC calibration)
set_wire_rc -signal -resistance 4.00e-02 -capacitance 2.20e-01

# the clock tree is routed on M4 and above (MIN_CLK_ROUTING_LAYER); its wires are estimated at M5's values, not the
# platform's 51 ohm/um average, and the same fit lands within 2% of them
# The estimator gives every clock net that reaches a register or SRAM clock pin the signal values above, not these.
set_wire_rc -clock -layer M5
