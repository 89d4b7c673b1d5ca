# Clock tree synthesis

read_db $::env(FLOW_DIR)/3_6_repair_timing.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Tree settings
# The trees are built here rather than by clock_tree_synthesis, whose trees
# on this strip had up to 20 buffer levels and loads of 0.66 pF. Loads are
# estimated on met3 at 0.215 fF/um, as the timer does. A leaf drives at most
# 80 fF, a clkbuf_16 130 fF and a clkinv_16 200 fF, which keeps register
# clock pins near 100 ps and every tree pin under 150 ps at the typical
# corner.
set masters [dict create \
  buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
  inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]]
set input_ff [dict create buffer 7.5 inverter 38.3 register 1.8 gate 4.0 macro 7.0]
set wire_ff_per_um 0.215
set leaf_sinks 16
set leaf_load 80.0
set trunk_fanout 12
set load_limit [dict create buffer 130.0 inverter 200.0]
set inverter_reach 650.0
set inverter_tail 150.0
set buffer_reach 200.0

# Find the macro keep-outs
set macro_boxes {}
set margin [ord::microns_to_dbu 8.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set core [$block getCoreArea]

# Move a point off the macros and into the core
proc free_point {x y} {
  set inset [ord::microns_to_dbu 10.0]
  set x [expr {min(max($x, [$::core xMin] + $inset), [$::core xMax] - $inset)}]
  set y [expr {min(max($y, [$::core yMin] + $inset), [$::core yMax] - $inset)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Place a clock cell whose output drives a new net
proc add_cell {kind x y input_net} {
  set master [dict get $::masters $kind]
  set prefix [expr {$kind eq "buffer" ? "clkbuf" : "clkinv"}]
  lassign [free_point $x $y] x y
  set name "${prefix}_tree_[incr ::tree_cells]"
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "clknet_tree_$::tree_cells"]
  $net setSigType CLOCK
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  [$inst getFirstOutput] connect $net
  return [list $inst $net]
}
set tree_cells 0

# Move a load to another net
proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Describe a load as {x y capacitance iterm}
proc load_item {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *dlclkp* [$master getName]]} {
    set kind gate
  } elseif {[string match *clkinv* [$master getName]]} {
    set kind inverter
  } elseif {[string match *clkbuf* [$master getName]]} {
    set kind buffer
  } else {
    set kind register
  }
  return [list $x $y [dict get $::input_ff $kind] $iterm]
}

# Find the bounding box and the centroid of loads
proc bounds {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Estimate the load of a driver at the centroid of a group
proc group_load {items} {
  lassign [bounds $items] x0 y0 x1 y1
  set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
  set height [ord::dbu_to_microns [expr {$y1 - $y0}]]
  set wire [expr {$width + $height + 0.5 * sqrt([llength $items] * $width * $height)}]
  set pins 0.0
  foreach item $items {
    set pins [expr {$pins + [lindex $item 2]}]
  }
  return [expr {$pins + $::wire_ff_per_um * $wire}]
}

# Estimate the load of a driver at a point wired to each item
proc star_load {x y items} {
  return [group_load [concat $items [list [list $x $y 0.0 {}]]]]
}

# Split a group across its longer side until each part fits
# The cut leaves each side a whole number of full groups, so that a set of
# 72 sinks in groups of 16 gives five groups rather than eight.
proc split_groups {items count_limit load_limit} {
  set count [llength $items]
  if {$count == 1 || ($count <= $count_limit && [group_load $items] <= $load_limit)} {
    return [list $items]
  }
  lassign [bounds $items] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, int(ceil($count / double($count_limit))))}]
  set cut [expr {max(1, min($count - 1, round($count * ($groups / 2) / double($groups))))}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $count_limit $load_limit] \
    [split_groups [lrange $sorted $cut end] $count_limit $load_limit]]
}

# Drive each group from a cell at its centroid
proc drive_groups {kind items count_limit load_limit} {
  set drivers {}
  foreach group [split_groups $items $count_limit $load_limit] {
    lassign [centroid $group] x y
    lassign [add_cell $kind $x $y NULL] inst net
    foreach item $group {
      move_load [lindex $item 3] $net
    }
    lappend drivers [load_item [$inst findITerm A]]
  }
  return $drivers
}

# Build the lower levels of a domain
# Every sink of a domain passes the same cells: a clkbuf_16 leaf and, in a
# large domain, two clkinv_16 above it. An inverter switches in about 0.2 ns
# at the slow corner against 0.3 ns for a clkbuf_16, and the first one
# drives up to 16 leaves.
proc build_levels {items levels} {
  set items [drive_groups buffer $items $::leaf_sinks $::leaf_load]
  if {$levels > 1} {
    set items [drive_groups inverter $items 16 [dict get $::load_limit inverter]]
    set items [drive_groups inverter $items 4 [dict get $::load_limit inverter]]
  }
  return $items
}

# Run a net from a driver at one point to another
# Long runs use an even number of clkinv_16 repeaters, because an inverter
# drives about twice as far as a clkbuf_16 for the same slew. The last one
# stands short of the end, so that the branch there still has room for four
# inverter inputs. Short runs take a single buffer at the branch point. Both
# return the kind of the last cell.
proc extend {net x y to_x to_y} {
  set distance [ord::dbu_to_microns [expr {abs($to_x - $x) + abs($to_y - $y)}]]
  if {$distance <= $::buffer_reach} {
    lassign [add_cell buffer $x $y $net] inst net
    return [list $net buffer]
  }
  set tail [expr {min($::inverter_tail, $distance / 2.0)}]
  set count [expr {2 * int(ceil((($distance - $tail) / $::inverter_reach + 1) / 2.0))}]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($distance - $tail) / $distance * $index / double($count - 1)}]
    set point_x [expr {round($x + ($to_x - $x) * $fraction)}]
    set point_y [expr {round($y + ($to_y - $y) * $fraction)}]
    lassign [add_cell inverter $point_x $point_y $net] inst net
  }
  return [list $net inverter]
}

# Split items at the median of their longer side
proc halves {items} {
  lassign [bounds $items] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Connect items to a net driven at a point
# Items that fit are connected directly. Otherwise they are grouped as for
# a tree level, and where the net can take a clkbuf_16 at each group's
# centroid, one level of buffers does it. Items further away are split in
# two or four parts, each reached by a run of its own.
proc route_trunk {net kind x y items} {
  set limit [dict get $::load_limit $kind]
  if {[llength $items] <= $::trunk_fanout && [star_load $x $y $items] <= $limit} {
    foreach item $items {
      move_load [lindex $item 3] $net
    }
    return
  }
  set buffer_limit [dict get $::load_limit buffer]
  set groups [split_groups $items $::trunk_fanout $buffer_limit]
  set drivers [lmap group $groups {list {*}[centroid $group] [dict get $::input_ff buffer] {}}]
  if {[llength $drivers] <= $::trunk_fanout && [star_load $x $y $drivers] <= $limit} {
    foreach group $groups {
      lassign [centroid $group] group_x group_y
      lassign [add_cell buffer $group_x $group_y $net] inst group_net
      foreach item $group {
        move_load [lindex $item 3] $group_net
      }
    }
    return
  }
  set parts [halves $items]
  if {4 * [dict get $::input_ff inverter] <= $limit && [llength $items] >= 4} {
    set parts [concat {*}[lmap part $parts {halves $part}]]
  }

  # Take near parts onto the net itself while it has room
  set direct {}
  set runs {}
  foreach part $parts {
    lassign [centroid $part] to_x to_y
    set distance [ord::dbu_to_microns [expr {abs($to_x - $x) + abs($to_y - $y)}]]
    set trial [concat $direct $part]
    set reserve [expr {([llength $parts] - [llength $runs] - 1) * [dict get $::input_ff inverter]}]
    if {$distance <= $::buffer_reach && [llength $trial] <= $::trunk_fanout \
        && [star_load $x $y $trial] + $reserve <= $limit} {
      set direct $trial
    } else {
      lappend runs $part
    }
  }
  foreach item $direct {
    move_load [lindex $item 3] $net
  }
  foreach part $runs {
    lassign [centroid $part] to_x to_y
    lassign [extend $net $x $y $to_x $to_y] branch branch_kind
    lassign [free_point $to_x $to_y] to_x to_y
    route_trunk $branch $branch_kind $to_x $to_y $part
  }
}

# Run a chain from one point to another
# The path runs along y to the height via_y, along x, and then along y again.
# A clkbuf_16 starts it, so that one net can feed many chains, and an even
# number of clkinv_16 follow.
proc point_on_path {from_x from_y to_x to_y via_y distance} {
  set legs [list [list $from_x $from_y] [list $from_x $via_y] [list $to_x $via_y] [list $to_x $to_y]]
  for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $legs $index] x0 y0
    lassign [lindex $legs $index+1] x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance <= $length || $index == 2} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc run_chain {net from_x from_y to_x to_y {via_y ""}} {
  if {$via_y eq ""} {
    set via_y $from_y
  }
  lassign [add_cell buffer $from_x $from_y $net] inst net
  set length [ord::dbu_to_microns [expr {abs($via_y - $from_y) + abs($to_x - $from_x) + abs($to_y - $via_y)}]]
  if {$length <= $::buffer_reach} {
    return $net
  }
  set first [expr {min($::buffer_reach, $length / 3.0)}]
  set span [expr {max($length - $::inverter_tail - $first, $length / 3.0)}]
  set count [expr {2 * int(ceil(($span / $::inverter_reach + 1) / 2.0))}]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$first + $span * $index / double($count - 1)}]
    lassign [point_on_path $from_x $from_y $to_x $to_y $via_y $distance] x y
    lassign [add_cell inverter $x $y $net] inst net
  }
  return $net
}

# Remove tree cells that drive nothing
proc prune_tree {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match clk*_tree_* [$inst getName]]} continue
      set net [[$inst getFirstOutput] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# List the inputs on a net as loads
proc input_loads {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [load_item $iterm]
    }
  }
  return $items
}

# Build the gated trees
# A lane gate drives a buffer beside it and then leaf buffers, so its flops
# see about as many stages below the gate's clock pin as the free registers
# below a top-level inverter. The stage gate's flops span the fragment
# table's channel and need a trunk of their own, so that gate is moved beside
# the port buffer, where its delay overlaps the free trunk.
set gates {}
set stage_gate ""
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set loads [input_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] > 500} {
    set stage_gate $inst
    set stage_tops [build_levels $loads 3]
    continue
  }
  lappend gates $inst

  # Move a memory gate into the gap beside its macro
  # Its two clock pins sit on opposite corners of the macro. From the gap,
  # level with the pin that faces the channel, the runs round the macro to
  # both are about 450 um, and each pin gets a chain of its own.
  if {[[[[lindex $loads 0 3] getInst] getMaster] isBlock]} {
    lassign $loads inner outer
    if {abs([lindex $inner 1] - $middle) > abs([lindex $outer 1] - $middle)} {
      lassign [list $outer $inner] inner outer
    }
    set gap_x [expr {min([lindex $inner 0], [lindex $outer 0]) - [ord::microns_to_dbu 60.0]}]
    lassign [free_point $gap_x [lindex $inner 1]] x y
    $inst setLocation $x $y
    foreach item $loads {
      lassign $item pin_x pin_y
      move_load [lindex $item 3] [run_chain [[$inst findITerm GCLK] getNet] $x $y $pin_x $pin_y]
    }
    continue
  }
  set tops [build_levels $loads 1]
  lassign [$inst getLocation] x y
  lassign [add_cell buffer $x $y [[$inst findITerm GCLK] getNet]] gate_buffer net
  route_trunk $net buffer $x $y $tops
}
puts "Clock gates: [llength $gates] lane and memory gates, stage gate [$stage_gate getName]"

# Build the free register tree
set port [$block findBTerm clk_px]
set port_net [$port getNet]
set root_items {}
set special {}
foreach item [input_loads $port_net] {
  set inst [[lindex $item 3] getInst]
  if {$inst eq $stage_gate} continue
  if {$inst in $gates} {
    lappend special $item
  } else {
    lappend root_items $item
  }
}
set root_tops [concat [build_levels $root_items 3] $special]
puts "Free clock sinks: [llength $root_items], top-level loads: [llength $root_tops]"

# Buffer the port and run the trunks
# Sign-off drives the clock ports from a small buffer, so a clkbuf_16 beside
# the pin takes the tree.
lassign [$port getFirstPinLocation] ok port_x port_y
lassign [free_point $port_x $port_y] port_x port_y
lassign [add_cell buffer $port_x $port_y $port_net] port_buffer pixel_trunk
$port_buffer rename clkbuf_port_clk_px
route_trunk $pixel_trunk buffer $port_x $port_y $root_tops
set gate_y [expr {$port_y - [ord::microns_to_dbu 20.0]}]
$stage_gate setLocation $port_x $gate_y
move_load [$stage_gate findITerm CLK] $pixel_trunk
lassign [add_cell buffer $port_x $gate_y [[$stage_gate findITerm GCLK] getNet]] gate_buffer net
route_trunk $net buffer $port_x $gate_y $stage_tops
puts "Clock cells added for clk_px: $tree_cells"

# Build the APB clock tree
set port [$block findBTerm pclk]
set port_net [$port getNet]
set pclk_tops [build_levels [input_loads $port_net] 1]
lassign [$port getFirstPinLocation] ok pin_x pin_y
lassign [free_point $pin_x $pin_y] pin_x pin_y
lassign [add_cell buffer $pin_x $pin_y $port_net] port_buffer apb_trunk
$port_buffer rename clkbuf_port_pclk
route_trunk $apb_trunk buffer $pin_x $pin_y $pclk_tops
puts "Clock cells added in all: $tree_cells"

# Legalize the trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Find the clock sinks below a cell
proc sinks_below {inst} {
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {__(clkbuf|clkinv|s?dlclkp)_} [[$load getMaster] getName]]} {
        lappend found {*}[sinks_below $load]
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Find the latest rising arrival of a clock at a pin
proc latest_arrival {pin clock} {
  set latest ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq $clock && ($latest eq "" || $seconds > $latest)} { set latest $seconds }
  }
  return $latest
}

# Balance the top-level loads
# Each top-level load (an inverter above the leaves, or a lane or memory
# gate) is one group, timed by the mean late arrival of its sinks at the slow
# corner. In the first two rounds the latest pixel-clock groups get chains
# of their own, and after that every group gets clkbuf_16 buffers ahead of
# it until it is within about a buffer delay of the latest.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set pad_delay 0.23
set express_rounds 2
set channel_top [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[lindex $box 1] > $middle ? [lindex $box 1] : [$core yMax]}}]]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 3] < $middle ? [lindex $box 3] : [$core yMin]}}]]
set express_window 0.3
set express_limit 10
set stage_inputs [lmap item $stage_tops {lindex $item 3}]
set balanced [dict create clk_px [concat $root_tops $stage_tops] pclk $pclk_tops]
set targets {}
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    dict set pins "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]" $pin
  }
  set padded 0
  dict for {clock tops} $balanced {
    set groups {}
    foreach item $tops {
      set iterm [lindex $item 3]
      set total 0.0
      set count 0
      foreach name [sinks_below [$iterm getInst]] {
        if {![dict exists $pins $name]} continue
        set arrival [latest_arrival [dict get $pins $name] $clock]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival * 1e9}]
        incr count
      }
      if {$count} { lappend groups [list $iterm [expr {$total / $count}] $count] }
    }
    set means [lmap group $groups {lindex $group 1}]

    # Give the latest groups a chain of their own
    # A free group is fed from an express buffer beside the port buffer, and
    # a group behind the stage gate from one on the gate's output, so that
    # its gating is kept. The branches that fed them before are removed. A
    # chain to a group below the north macro row drops to the fragment
    # table's channel first, which keeps it out of the write-port channel
    # along the north edge.
    if {$clock eq "clk_px" && $round <= $express_rounds} {
      set worst [tcl::mathfunc::max {*}$means]
      set late {free {} stage {}}
      set moved 0
      foreach group [lsort -real -decreasing -index 1 $groups] {
        lassign $group iterm mean count
        if {$mean < $worst - $express_window || $moved >= $express_limit} break
        dict lappend late [expr {$iterm in $stage_inputs ? "stage" : "free"}] [load_item $iterm]
        incr moved
      }
      set chain_count 0
      foreach {domain source} [list free $pixel_trunk stage [[$stage_gate findITerm GCLK] getNet]] {
        if {![llength [dict get $late $domain]]} continue
        lassign [add_cell buffer $port_x $port_y $source] express_buffer express_net
        set chains [split_groups [dict get $late $domain] $express_limit \
          [expr {[dict get $::load_limit inverter] - $::wire_ff_per_um * $::inverter_tail}]]
        foreach chain $chains {
          lassign [centroid $chain] to_x to_y
          set via_y [expr {$to_y >= $channel_top ? $port_y : ($to_y >= $channel_bottom ? $to_y : $middle)}]
          set end [run_chain $express_net $port_x $port_y $to_x $to_y $via_y]
          foreach item $chain {
            move_load [lindex $item 3] $end
          }
        }
        incr chain_count [llength $chains]
      }
      puts [format "Express chains, round %d: %d groups within %.2f ns of %.3f ns on %d chains, %d branch cells removed" \
        $round $moved $express_window $worst $chain_count [prune_tree]]
      incr padded $moved
      continue
    }

    # Pad the early groups
    # The target is fixed in the first padding round, and a group is padded
    # only when it is more than 0.65 of a buffer delay early, because a late
    # group cannot be pulled back.
    if {![dict exists $targets $clock]} { dict set targets $clock [tcl::mathfunc::max {*}$means] }
    set latest [dict get $targets $clock]
    set added 0
    foreach group $groups {
      lassign $group iterm mean count
      set buffers [expr {int(floor(($latest - $mean) / $pad_delay + 0.35))}]
      if {$buffers <= 0} continue
      lassign [$iterm getAvgXY] ok x y
      set net [$iterm getNet]
      for {set index 0} {$index < $buffers} {incr index} {
        lassign [add_cell buffer $x $y $net] inst net
      }
      move_load $iterm $net
      incr added $buffers
    }
    puts [format "Balancing %s, round %d: %d groups, means %.3f to %.3f ns, %d pad buffers" \
      $clock $round [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
    incr padded $added
  }
  if {!$padded} break
  detailed_placement
}
check_placement -verbose
global_connect

# Report the trees
estimate_parasitics -placement
report_clock_skew
report_clock_skew > $reports/4_1_clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_DIR)/4_1_cts.odb
