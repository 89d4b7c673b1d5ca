# Global repair: antenna diodes on a fresh route, then repair on another
#
# Two sessions, because no repair can follow diodes in the session that
# placed them (EST-0104):
#   1. global_repair_diodes.tcl routes the first stage's database afresh and
#      places diodes on those routes;
#   2. global_repair_timing.tcl routes the result afresh, repairs slew,
#      capacitance and setup on that route with incremental reroutes, and
#      reports the nets still over the antenna rule, which the route ECO
#      repairs.
# In W24 the single session that repaired first and placed diodes last ended
# at -1.38 ns, against -0.33 ns at the end of its setup repair: the diodes'
# incremental reroutes detoured a net of the join unit's closing search to
# 0.35 pF, and nothing after them repaired it.

set flow $::env(FLOW_DIR)
set logs $flow/logs
set threads [thread_count]
source $::env(FLOW_SCRIPTS)/eco_sessions.tcl

foreach {script log} [list global_repair_diodes.tcl $logs/5_2_diodes.log \
    global_repair_timing.tcl $logs/5_2_timing.log] {
  set text [run_session $script $log]
  puts $text
}
if {![file exists $flow/5_2_global_repair.odb]} {
  error "the second session wrote no database"
}
