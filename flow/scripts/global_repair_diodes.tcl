# Global repair, first session: a fresh route and antenna diodes on it
#
# global_repair.tcl runs this session and then global_repair_timing.tcl.

read_db $::env(FLOW_DIR)/5_1_global_route.odb
set reports $::env(FLOW_DIR)/reports

# Restore the routing settings
# The first stage's reserves: 35% of met1 and 30% of met2 held back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route from the start
# Incremental reroutes begun from the database's guides in a new session do
# not see the other nets' routes: after W24's first global repair, which
# rerouted that way, the guides read 6,324 GCells over capacity inside the
# join unit's region, where a fresh route of the same placement reads none.
global_route -congestion_iterations 100 -allow_congestion -verbose

# Place diodes on these routes
# The next session routes the same placement afresh, with these diodes in
# it, and repairs on that route. Diodes come first because no repair can
# follow them in one session: repair_design and repair_timing stop there
# with EST-0104, also after a new estimate, an incremental reroute or a
# fresh route (W25).
# Only diodes: a jumper is a change of the route itself, which the next
# session's fresh route discards (W25: 1,099 jumpers beside 5,581 diodes).
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
global_connect
check_antennas -report_file $reports/5_2_diodes_antennas.rpt

write_db $::env(FLOW_DIR)/5_2_diodes.odb
