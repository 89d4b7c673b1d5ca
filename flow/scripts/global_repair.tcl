# Global repair: a fresh route, repair on its estimates, and antenna diodes

read_db $::env(FLOW_DIR)/5_1_global_route.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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

# Route again from the start
# The incremental reroutes below must know every net's route. Begun from the
# database's guides in a session of their own, they did not: after W24's
# repair here, the guides read 6,324 GCells over capacity inside the join
# unit's region, where a fresh route of the same placement reads none, and
# the detailed router's violations gathered in that region. The fresh route
# took 2 min 55 s in W24.
global_route -congestion_iterations 100 -allow_congestion -verbose

# Repair slew and capacitance
# The nets that got diodes were rerouted, and some came back longer. This
# runs in a session of its own, because repair_design in the session that
# placed the diodes stops with EST-0104. The margins are 30%: at 20%, W4's
# extracted wires left 74 drivers over a limit held 10% low.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_electrical_before.rpt
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 800
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Repair antennas on the new routes
# The fresh route changed some nets' layers. Diodes are placed last, because
# repair_design after them in one session stops with EST-0104. Their
# incremental reroutes detour nets that nothing here repairs: in W24 the
# stage ended at -1.38 ns, with a net of the join unit's closing search at
# 0.35 pF, against -0.33 ns at the end of the setup repair.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Report on routed estimates
check_antennas -report_file $reports/5_2_antennas.rpt
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_2_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/5_2_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_electrical.rpt

write_db $::env(FLOW_DIR)/5_2_global_repair.odb
