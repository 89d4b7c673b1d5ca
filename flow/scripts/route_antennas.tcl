# One round of antenna repair on a routed database, in a session of its own
#
# Read by route_eco.tcl. In W9 three rounds ran in the route ECO's own
# session, after it had removed clock tree cells and nets and routed again,
# and the last round put its diode on _044494_ while the net over the rule
# was _044134_. The same repair on the saved database in a new session put
# the diode on _044134_, and the route left no net over the rule. Each round
# therefore reads the database afresh. ECO_IN is the routed database, ECO_OUT
# the database that it writes, ECO_REPORT the report of the nets still over
# the rule and ECO_STEM the stem of the router's reports.
#
# Most nets got their diodes on the global routes. The rest get theirs here
# with every placed cell locked, so that only the diodes move and the router
# reroutes only their nets.

read_db $::env(ECO_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(FLOW_SCRIPTS)/route_retry.tcl
set block [ord::get_db_block]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_antennas -iterations 1 -allow_congestion
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
route_with_retry $::env(ECO_STEM).rpt
puts "Nets that break the antenna rule after the round: [check_antennas -report_file $::env(ECO_REPORT)]"

check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $::env(ECO_OUT)
