# Fills the gaps that the new cells left among the removed fillers, in a session of its own: in the session that
# legalized the new cells, the placer's own map of the rows missed the fillers put back by hand.
read_db $::env(ECO_INPUT_ODB)
filler_placement -prefix ECO_FILLER_ [split $::env(FILL_CELLS)]
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_ODB)
