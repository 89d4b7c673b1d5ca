# Useful skew for the last setup misses, as a stage of its own
#
# One session of clock_skew_pass.tcl on the route ECO's database and its last
# extraction, then diode rounds in sessions of their own while a round still
# removes nets (three at most), and a new extraction of both corners with its
# figures. The stage keeps the route ECO's database when that extraction
# already meets setup, hold, slew and capacitance, and when the edited one is
# not better: met, or with more setup slack and no hold, slew, capacitance or
# antenna miss that the other did not have.

set flow $::env(FLOW_DIR)
set reports $flow/reports
set logs $flow/logs
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
source $::env(FLOW_SCRIPTS)/eco_sessions.tcl

set start $flow/5_4_route_eco.odb
set text [run_session route_eco_check.tcl $logs/5_5_clock_skew_start.log \
  ECO_IN=$start ECO_SPEF=$flow/5_4 ECO_REPORT=$reports/5_5_start]
if {![regexp {Figures: setup (\S+) hold (\S+) slew (\d+) capacitance (\d+) antenna (\d+)} \
    $text -> setup hold slews loads antennas]} {
  error "no figures in the check of $start"
}
set before [dict create setup $setup hold $hold slews $slews loads $loads antennas $antennas]
puts [format "Route ECO's database: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins over, %d antenna nets" \
  $setup $hold $slews $loads $antennas]

set current $start
set figures $before
set intermediate {}
if {![met $before]} {
  set text [run_session clock_skew_pass.tcl $logs/5_5_clock_skew_pass.log \
    ECO_IN=$start ECO_SPEF=$flow/5_4 ECO_OUT=$flow/5_5_skew_timing.odb]
  set edited $flow/5_5_skew_timing.odb
  lappend intermediate $edited
  foreach line [split $text "\n"] {
    if {[regexp {^(Flop |Clock buffer |Nets to route again|Nets routed again)} $line]} { puts $line }
  }
  if {![regexp {Nets that break the antenna rule: (\d+)} $text -> violations]} {
    error "no antenna count after the edits"
  }
  puts "Nets over the antenna rule after the edits: $violations"
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    set text [run_session route_antennas.tcl $logs/5_5_clock_skew_antennas$round.log \
      ECO_IN=$edited ECO_OUT=$flow/5_5_skew_antennas$round.odb \
      ECO_REPORT=$reports/5_5_skew_antennas$round.rpt \
      ECO_STEM=$reports/5_5_skew_drc_antennas$round]
    if {![regexp {Nets that break the antenna rule after the round: (\d+)} $text -> left]} {
      error "no antenna count after round $round"
    }
    puts "Nets over the antenna rule after round $round: $left"
    set edited $flow/5_5_skew_antennas$round.odb
    lappend intermediate $edited
    if {$left >= $violations} break
    set violations $left
  }
  set after [check_database $edited $flow/5_5_skew]
  set better [expr {[met $after] || ([dict get $after setup] > [dict get $before setup] &&
    ([dict get $after hold] >= 0 || [dict get $before hold] < 0) &&
    [dict get $after slews] <= [dict get $before slews] &&
    [dict get $after loads] <= [dict get $before loads] &&
    [dict get $after antennas] <= [dict get $before antennas])}]
  if {$better} {
    set current $edited
    set figures $after
  } else {
    puts "The edited database is not better, and the route ECO's stands"
  }
}

file copy -force $current $flow/5_5_clock_skew.odb
foreach odb $intermediate {
  file delete $odb
}
puts [format "Clock skew result: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins over, %d antenna nets" \
  [dict get $figures setup] [dict get $figures hold] [dict get $figures slews] \
  [dict get $figures loads] [dict get $figures antennas]]
