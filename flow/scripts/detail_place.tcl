# Repair and detailed placement

read_db $::env(FLOW_DIR)/3_4_sram_inputs.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Buffer long and high-fanout nets
estimate_parasitics -placement
repair_design -verbose

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the buffers added by placement and repair
global_connect

# Report area and timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports/3_5_area.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_5_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/3_5_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/3_5_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_5_electrical.rpt

# Check and save
source $::env(FLOW_SCRIPTS)/checks.tcl
check_stage 3_5_detail_place 1
