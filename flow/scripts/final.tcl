# Fill and final views

read_db $::env(FLOW_DIR)/5_5_clock_skew.odb

# Fill the empty sites
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database, the DEF for streaming and the netlist
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(FLOW_DIR)/6_final.v
