# Detailed routing

read_db $::env(FLOW_DIR)/5_2_global_repair.odb
set reports $::env(FLOW_DIR)/reports

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_3_drc.rpt -drc_report_iter_step 5 -verbose 1

# Report antennas
# Most nets got their diodes on the global routes. The rest are repaired in
# the ECO stage, with the placed cells locked.
check_antennas -report_file $reports/5_3_antennas.rpt
puts "Routing violations left: [drt::detailed_route_num_drvs]"

# Stop on open nets
if {![design_is_routed]} { error "unrouted nets remain" }

write_db $::env(FLOW_DIR)/5_3_detail_route.odb
