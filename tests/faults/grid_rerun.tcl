# read by the layout program with DB_FILE, PDN_TCL, BAD_DEF and the grid's
# settings (MESH_PITCH, MESH_SHIFT, SRAM_GRID_HALO) set
read_db $::env(DB_FILE)
source $::env(PDN_TCL)
pdngen
write_def $::env(BAD_DEF)
