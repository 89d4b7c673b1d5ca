# Global repair, second session: a fresh route and repair on its estimates
#
# global_repair.tcl runs this session after global_repair_diodes.tcl.

read_db $::env(FLOW_DIR)/5_2_diodes.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# Restore the routing settings, as in the first session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route from the start
# The placement is the first session's with its diodes, so most nets take the
# routes on which their diodes were placed.
global_route -congestion_iterations 100 -allow_congestion -verbose

# Repair slew and capacitance
# The margins are 30%: at 20%, W4's extracted wires left 74 drivers over a
# limit held 10% low.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_electrical_before.rpt
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 800
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup
# Setup keeps 0.3 ns in hand for extraction, which read up to 0.7 ns worse
# than these estimates in W4. The resizer reroutes its own changes, and the
# cells that legalization moves are rerouted incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair again after legalization
# The reroutes of the cells that legalization moved can detour a net of the
# join unit's closing search: in W25 one came back at 0.14 pF, and the stage
# ended at -1.45 ns, where the repair had reached -0.39 ns.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 800
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Report antennas
# Nets that this session's route or repair left over the rule get diodes in
# the route ECO, after detailed routing, with the placed cells locked.
check_antennas -report_file $reports/5_2_antennas.rpt

# Report on routed estimates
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
