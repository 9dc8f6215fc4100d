# the floorplan database unchanged; the case holds it to a start six points lower, as if an ECO had added that much
read_db $::env(DESIGN_ODB)
odb::write_db [ord::get_db] $::env(CASE_ODB)
