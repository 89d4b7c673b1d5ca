# Detailed route on a routed database

# The router can stop on a pin without an access point (DRT-1231) on a net
# that no edit touched (W4, W5, R4: a flop's RESET_B or SCE). A stopped route
# keeps the wires it had made, and their shorts were never repaired by the
# routes after it (R4: 1,023 left after 64 passes). Each route is therefore
# tried first in a session of its own, on a copy of the database and for one
# pass, and the net of every pin that stops the trial loses its wires here.
# Clearing the net let the router reach the pin (R4). Violations left after
# the route have their nets cleared and routed again, three times at most.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\[ [ \\] ]} $name]] }
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc clear_pin_net {name pin} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "DRT-1231 on $name/$pin, which is not in the design" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $name/$pin, which has no net" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return [$net getName]
}

proc stuck_pin {log} {
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
    return [list $name $pin]
  }
  return {}
}

proc drc_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  close $file
  return [dict values $nets]
}

proc route_with_retry {drc} {
  set stem [file rootname $drc]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

  # Try one pass in a session of its own
  for {set try 1} {1} {incr try} {
    if {$try > 8} { error "the trial route still stops on a pin without an access point after 8 tries" }
    write_db $stem.trial.odb
    catch {exec env TRIAL_ODB=$stem.trial.odb openroad -no_init -exit -threads $threads \
      $::env(FLOW_SCRIPTS)/route_trial.tcl > $stem.trial.log 2>@1}
    file delete $stem.trial.odb
    set stuck [stuck_pin $stem.trial.log]
    if {![llength $stuck]} break
    puts "Pin without access in the trial route: [join $stuck /]; net cleared: [clear_pin_net {*}$stuck]"
  }

  # Route, then clear and route the nets of any violations left
  for {set pass 1} {1} {incr pass} {
    set stopped [catch {tee -file $stem.log [list detailed_route -output_drc $drc -verbose 1]} message]
    if {$stopped} {
      set stuck [stuck_pin $stem.log]
      if {![llength $stuck] || $pass > 3} { error "detailed route stopped: $message" }
      puts "Pin without access in the route: [join $stuck /]; net cleared: [clear_pin_net {*}$stuck]"
      continue
    }
    set left [drt::detailed_route_num_drvs]
    puts "Routing violations after pass $pass: $left"
    if {!$left || $pass > 3} return
    set nets [drc_nets $drc]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nets cleared for another pass: [llength $nets]"
  }
}
