# The routed tile's transistor-level netlist, for comparing its GDS inside the top's
read_db $::env(TILE_ODB)
write_cdl -masters $::env(CELL_CDL) $::env(TILE_CDL)
