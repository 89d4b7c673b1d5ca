# Figures of a routed database on its extracted parasitics
#
# Read by route_eco.tcl, in a session of its own. ECO_IN is the database,
# ECO_SPEF the stem of its parasitics (STEM_slow.spef and STEM_fast.spef) and
# ECO_REPORT the stem of the reports that it writes. The last line gives the
# figures that route_eco.tcl reads.

read_db $::env(ECO_IN)
source $::env(FLOW_SCRIPTS)/load_timing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
report_tns
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORT)_electrical.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 3 > $::env(ECO_REPORT)_setup.rpt
report_checks -path_delay min -fields {cap slew fanout} -digits 3 > $::env(ECO_REPORT)_hold.rpt
set antennas [check_antennas -report_file $::env(ECO_REPORT)_antennas.rpt]
puts [format "Figures: setup %.3f hold %.3f slew %d capacitance %d antenna %d" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $antennas]
