# a placed database with a supply sheet over the MAC multiplier's region on M7, which leaves that layer no free
# track there, so check_mac_congestion.tcl must find it over 90%
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set box [lindex [[$block findRegion mac_multiplier] getBoundaries] 0]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
odb::write_db [ord::get_db] $::env(CASE_ODB)
