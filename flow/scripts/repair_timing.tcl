# Setup repair at placement

read_db $::env(FLOW_DIR)/3_5_detail_place.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(FLOW_DIR)/reports

# Repair setup paths with estimated wires
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Repair slew and capacitance again
# Setup repair upsizes drivers but leaves slews it made worse; P3 ended with
# 39 pins over the 1.5 ns limit.
repair_design

# Legalize the new and resized cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report area and timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports/3_6_area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/3_6_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_6_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_6_electrical.rpt

write_db $::env(FLOW_DIR)/3_6_repair_timing.odb
