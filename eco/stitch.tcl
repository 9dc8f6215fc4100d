# the new flops into the scan chains, and the chains evened out again (eco/scan.tcl)
read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] scan.tcl]
write_db $::env(ECO_OUTPUT_ODB)
