source [file join $::env(PROJECT_DIR) flow constraints nilgai_cse.sdc]

# a false path from a port that the design does not have
set_false_path -from [get_ports l2_sw_parity]
