# Global routing

read_db $::env(FLOW_DIR)/4_2_post_cts.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# Keep signals on met1 to met4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve room on the lower layers
# Met1 carries the rails and most pin access, and the detailed router needs
# slack there. The adjustments are set here alone, because the placer would
# read them as cell inflation. Met3 and met4 keep every track, because the
# clock trunks and the repair buffers crowd the SRAMs' pins on them: with 5%
# held back, 124 edges stayed over there. Met1 holds back 35% and met2 30%,
# which routed the padded placement's clock-tree database without overflow
# (G12). With 40% and 35% the first route of the same database left no edge
# over either, but came out 3% longer and read -7.28 ns against -4.70 ns,
# and the detailed router's first pass on the placed database found 1.6%
# fewer violations (W25). With 30% and 25% the detailed router had 9,580
# violations left after nine passes (G11).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 50 -allow_congestion -verbose

# Repair on the routed estimates
# Nets that the router detoured reach 600 fF and 6 ns of slew, which no
# placement estimate shows. Wires over 800 um are buffered too, because
# their single-layer runs break the antenna rule on met3. Setup is repaired
# in the global repair stage, on a fresh route of the repaired cells: here,
# on routes that the next stage discards, its repair of some 5,000 endpoints
# took over 100 minutes (W25).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -verbose

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing on routed estimates
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_1_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt

write_db $::env(FLOW_DIR)/5_1_global_route.odb
