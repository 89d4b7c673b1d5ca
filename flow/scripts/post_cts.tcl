# Timing repair after the tree

read_db $::env(FLOW_DIR)/4_1_cts.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(FLOW_DIR)/reports

# Read the constraints again with the tree built
# The port delays count from the mean clock arrival at the registers, which
# the SDC takes from the propagated tree once the flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and setup
# Setup keeps 0.2 ns in hand: in W4 the extracted slow corner read up to
# 0.7 ns worse than the global-route estimates on the join unit's searches.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose

# Repair hold at both corners
# The shift paths run flop to flop with little logic, so most of the hold
# buffers land on them. A hold buffer may not take a path under 0.2 ns of
# setup slack: in W4 delay cells on a shared fanout net cost the closing
# search 1.8 ns once extracted.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -verbose

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report area and timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports/4_2_area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/4_2_clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_2_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/4_2_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_2_hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $reports/4_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_electrical.rpt

write_db $::env(FLOW_DIR)/4_2_post_cts.odb
