# Area-limit revision on the routed base

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

read_db $::env(ECO_BASE)/6_final.odb
source $::env(FLOW_SCRIPTS)/load_timing.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Index the registers by their RTL names
# Synthesis names a flip-flop after its output, with the cell type after a
# dollar sign, and the database escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set dollar [string first "\$" $name]
  if {$dollar > 0} { dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name in the base" }
  return [dict get $::registers $name]
}

proc output_of {name} { return [[[register $name] findITerm Q] getNet] }

proc named_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { error "no net $name in the base" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take an input port's net after its input buffer
# Hold repair made some input buffers delay cells, and diodes sit on the
# port nets, so those are passed over. The port nets themselves stay as
# they are routed.
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match *__diode_* $master]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} { return [output_net $inst] }
  }
  return $net
}

# Find the synthesized names of the new registers
# Every register of the patched netlist that the base lacks is new, and
# keeps the name that synthesis gave it.
set netlist [open $::env(ECO_SYNTH)]
set synthesized [read $netlist]
close $netlist
set new_registers {}
foreach {match name} [regexp -all -inline {\n\s*sky130_fd_sc_hd__\w+\s+\\(\S+\$_\w+)\s} $synthesized] {
  set stem [string range $name 0 [expr {[string first "\$" $name] - 1}]]
  if {![dict exists $registers $stem]} { lappend new_registers $name }
}
puts "New registers: $new_registers"
set expected {registers.ctrl_area_limit registers.apb_hold_area_limit registers.cfg_area_limit}
foreach name $new_registers {
  regexp {^(.*)\[[01]\]\$} $name match stem
  if {![info exists stem] || $stem ni $expected} { error "register $name has no place in the revision" }
  unset stem
}
if {[llength $new_registers] != 6} { error "expected 6 new registers, synthesis gave [llength $new_registers]" }

# Cell and net creation
set added {}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Place a cell at the mean of some existing cells and connect its pins
proc add_cell {master name near connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  set x 0
  set y 0
  foreach other $near {
    lassign [centre $other] cx cy
    incr x $cx
    incr y $cy
  }
  $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc output_net {inst} { return [[$inst getFirstOutput] getNet] }

# Move one pin to another net
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Name each new cell after its output net
# Verilog allows no cell and net of one name, so the cell takes a suffix.
proc gate {master name near args} {
  set output [new_net "eco_${name}"]
  set pins [dict create and2 X and2b X and3 X and3b X or2 X or2b X or3 X or4 X a21o X mux2 X \
    nor2 Y nor3b Y nor4 Y nand2 Y nand3 Y nand3b Y nand4 Y o31a X o211a X xor2 X xnor2 Y inv Y a222oi Y buf X]
  regexp {^([a-z0-9]+)_\d+$} $master match kind
  add_cell $master "eco_${name}_cell" $near [concat $args [list [dict get $pins $kind] $output]]
  return $output
}

# Leaf clock nets by clock
# A leaf is a clock buffer whose loads include register clock pins. Its
# clock is the port reached back through buffers and inverters, and a leaf
# behind a clock gate is not one of that port's leaves.
proc clock_of {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
  dict set leaves [$net getName] [list [clock_of $net] $net [$driver getInst]]
}

proc nearest_leaf {clock inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $::leaves {
    lassign $leaf leaf_clock net driver
    if {$leaf_clock ne $clock} continue
    lassign [centre $driver] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Scan path sink on a flop's output
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name])} { return $iterm }
  }
  error "no scan path on [$net getName]"
}

# Add a register beside a sibling
# The flop takes the sibling's scan enable, and its reset when the flop has
# one, the nearest leaf of its clock, and the next place in the sibling's
# chain. A flop with a reset needs a sibling with one, and a flop without a
# reset a sibling without one, so that both follow the RTL.
proc add_register {name sibling master connections} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set cell [$::db findMaster sky130_fd_sc_hd__$master]
  set has_reset [expr {[$cell findMTerm RESET_B] ne "NULL"}]
  if {$has_reset != ([$sibling findITerm RESET_B] ne "NULL")} {
    error "register $name ($master) and its sibling [$sibling getName] differ in their reset"
  }
  set inst [odb::dbInst_create $::block $cell $escaped]
  lassign [centre $sibling] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [new_net [string range $escaped 0 [expr {[string first "\$" $escaped] - 1}]]]
  [$inst findITerm Q] connect $output
  foreach pin [expr {$has_reset ? {RESET_B SCE} : {SCE}}] {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set clock [clock_of [[$sibling findITerm CLK] getNet]]
  set leaf [nearest_leaf $clock $inst]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  set sibling_output [[$sibling findITerm Q] getNet]
  move_pin [scan_sink $sibling_output] $output
  [$inst findITerm SCD] connect $sibling_output
  touch $sibling_output
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  puts "Register $name on $clock leaf [$leaf getName], after [$sibling getName] in its chain"
  return $inst
}

proc new_register {stem} {
  foreach name $::new_registers {
    if {[string first "$stem\$" $name] == 0} { return $name }
  }
  error "synthesis gave no register $stem"
}

# Nets named in an antenna report
proc antenna_nets {report} {
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line match name]} { lappend names $name }
  }
  close $file
  return [lsort -unique $names]
}

# Remove the fill and start the incremental routing
set antennas_before [check_antennas -report_file $reports/base_antennas.rpt]
set base_antenna_nets [antenna_nets $reports/base_antennas.rpt]
remove_fillers
global_route -start_incremental

# CTRL.area_limit, written by a CTRL write
# Each register's data is its own output unless its load enable is high.
set write_ctrl [output_of registers.write_ctrl]
set ctrl_sibling [register registers.ctrl_enable]
foreach bit {0 1} {
  set ctrl_next($bit) [new_net "eco_ctrl_area_limit_next_$bit"]
  set ctrl($bit) [add_register [new_register "registers.ctrl_area_limit\[$bit\]"] $ctrl_sibling sdfrtp_1 \
    [list D $ctrl_next($bit)]]
  add_cell mux2_1 "eco_ctrl_area_limit_mux_$bit" [list $ctrl_sibling] \
    [list A0 [output_net $ctrl($bit)] A1 [port_signal "apb_pwdata\[[expr {4 + $bit}]\]"] S $write_ctrl X $ctrl_next($bit)]
}

# Held word, loaded when a configuration transfer starts
# Like its sibling it has no reset and is an enable flop, so that presetn
# leaves it as the pixel side may load it.
set hold_sibling [register registers.apb_hold_enable]
set apb_quiet_n [gate nor4_1 apb_quiet_n [list $hold_sibling] \
  A [output_of registers.apb_fresh] B [named_net registers.sync_px_saw_apb_fresh] \
  C [output_of registers.apb_saw_px_fresh] D [named_net registers.sync_px_fresh]]
set apb_idle [gate xnor2_1 apb_idle [list $hold_sibling] \
  A [output_of registers.apb_config_request] B [named_net registers.sync_px_config_ack]]
set config_start [gate and3_1 config_start [list $hold_sibling] \
  A $apb_quiet_n B $apb_idle C [output_of registers.config_dirty]]
foreach bit {0 1} {
  set hold($bit) [add_register [new_register "registers.apb_hold_area_limit\[$bit\]"] $hold_sibling sedfxtp_1 \
    [list D [output_net $ctrl($bit)] DE $config_start]]
}

# Pixel-side shadow, loaded when the transfer arrives
set shadow_sibling [register registers.cfg_enable]
set px_quiet_n [gate nor4_1 px_quiet_n [list $shadow_sibling] \
  A [output_of registers.px_fresh] B [named_net registers.sync_apb_saw_px_fresh] \
  C [output_of registers.px_saw_apb_fresh] D [named_net registers.sync_apb_fresh]]
set px_request [gate xor2_1 px_request [list $shadow_sibling] \
  A [named_net registers.sync_apb_config_request] B [output_of registers.px_config_ack]]
set config_arrived [gate and2_1 config_arrived [list $shadow_sibling] A $px_quiet_n B $px_request]
foreach bit {0 1} {
  set shadow_next($bit) [new_net "eco_cfg_area_limit_next_$bit"]
  set shadow($bit) [add_register [new_register "registers.cfg_area_limit\[$bit\]"] $shadow_sibling sdfrtp_1 \
    [list D $shadow_next($bit)]]
  add_cell mux2_1 "eco_cfg_area_limit_mux_$bit" [list $shadow_sibling] \
    [list A0 [output_net $shadow($bit)] A1 [output_net $hold($bit)] S $config_arrived X $shadow_next($bit)]
}

# Read data of CTRL and VERSION
# The response is registered in the setup phase, or in an access phase
# that found none prepared. A read of CTRL adds area_limit in bits 5:4, and
# a read of VERSION adds bit 0 of the revision's version.
set read_sibling [register registers.apb_prdata\[4\]]
set address_high [gate nor4_1 address_high [list $read_sibling] \
  A [port_signal apb_paddr\[6\]] B [port_signal apb_paddr\[7\]] C [port_signal apb_paddr\[8\]] D [port_signal apb_paddr\[9\]]]
set address_middle [gate nor4_1 address_middle [list $read_sibling] \
  A [port_signal apb_paddr\[10\]] B [port_signal apb_paddr\[11\]] C [port_signal apb_paddr\[3\]] D [port_signal apb_paddr\[4\]]]
set response_free [gate nand2_1 response_free [list $read_sibling] \
  A [port_signal apb_penable] B [output_of registers.apb_pready]]
set read_load [gate and3b_1 read_load [list $read_sibling] \
  A_N [port_signal apb_pwrite] B [port_signal apb_psel] C $response_free]
set low_page [gate and3_1 low_page [list $read_sibling] A $address_high B $address_middle C $read_load]
set read_ctrl [gate nor3b_1 read_ctrl [list $read_sibling] \
  A [port_signal apb_paddr\[2\]] B [port_signal apb_paddr\[5\]] C_N $low_page]
set read_version [gate and3_1 read_version [list $read_sibling] \
  A [port_signal apb_paddr\[2\]] B [port_signal apb_paddr\[5\]] C $low_page]

set prdata [register registers.apb_prdata\[0\]]
set data_in [[$prdata findITerm D] getNet]
move_pin [$prdata findITerm D] [gate or2_1 prdata_0 [list $prdata] A $data_in B $read_version]
foreach bit {0 1} {
  set prdata [register "registers.apb_prdata\[[expr {4 + $bit}]\]"]
  set data_in [[$prdata findITerm D] getNet]
  move_pin [$prdata findITerm D] [gate a21o_1 "prdata_[expr {4 + $bit}]" [list $prdata] \
    A1 $read_ctrl A2 [output_net $ctrl($bit)] B1 $data_in]
}

# Area past the limit, on the record held in A6
set area_bits {}
set area_cells {}
for {set bit 0} {$bit < 17} {incr bit} {
  set area_register [register "fragment_table.rec_push_data\[[expr {72 + $bit}]\]"]
  lappend area_bits [[$area_register findITerm Q] getNet]
  lappend area_cells $area_register
}
set near_area [lrange $area_cells 10 16]
proc area {bit} { return [lindex $::area_bits $bit] }

# Keep the compare to three levels of gates, because the flag that it sets
# reaches the second-order enables in the same cycle.
set low_0 [gate nor4_1 area_low_0 $near_area A [area 0] B [area 1] C [area 2] D [area 3]]
set low_1 [gate nor4_1 area_low_1 $near_area A [area 4] B [area 5] C [area 6] D [area 7]]
set low_2 [gate nor4_1 area_low_2 $near_area A [area 8] B [area 9] C [area 10] D [area 11]]
set clear_12 [gate nor2_1 area_clear_12 $near_area A [area 12] B [area 13]]
set clear_13 [gate nor4_1 area_clear_13 $near_area A [area 13] B [area 14] C [area 15] D [area 16]]
set clear_15 [gate nor2_1 area_clear_15 $near_area A [area 15] B [area 16]]
set any_11 [gate nand3_1 area_any_11 $near_area A $low_0 B $low_1 C $low_2]
set any_13 [gate nand4_1 area_any_13 $near_area A $clear_12 B $low_0 C $low_1 D $low_2]

set edge_4k [gate nand2_1 area_edge_4k $near_area A [area 12] B $any_11]
set past_4k [gate nand2_1 area_past_4k $near_area A $edge_4k B $clear_13]
set edge_16k [gate nand2_1 area_edge_16k $near_area A [area 14] B $any_13]
set past_16k [gate nand2_1 area_past_16k $near_area A $edge_16k B $clear_15]
set past_64k [gate o31a_1 area_past_64k $near_area A1 $any_13 A2 [area 14] A3 [area 15] B1 [area 16]]

# Drive the long nets between the units from buffers
# The shadow lies about 1,300 um east of the A6 area, the flag register and
# the enable of slice 6 about 1,000 um east of it, and the enables of slices
# 4 and 5 about 450 um west. Cells of single strength drive such nets far
# past the slew limit.
set limit_0 [gate buf_8 limit_far_0 [list $shadow(0)] A [output_net $shadow(0)]]
set limit_1 [gate buf_8 limit_far_1 [list $shadow(1)] A [output_net $shadow(1)]]
set limit_4k [gate and2b_1 limit_4k $near_area A_N $limit_1 B $limit_0]
set limit_16k [gate and2b_1 limit_16k $near_area A_N $limit_0 B $limit_1]
set limit_64k [gate and2_1 limit_64k $near_area A $limit_0 B $limit_1]
set within_limit_near [gate a222oi_1 within_limit_near $near_area \
  A1 $limit_4k A2 $past_4k B1 $limit_16k B2 $past_16k C1 $limit_64k C2 $past_64k]

# Oversize flag of the written record
# Every functional reader of the A6 flag takes the flagged copy, and only
# the scan path stays on the register itself.
set flag_register [register "fragment_table.rec_push_data\[254\]"]
set flag_held [[$flag_register findITerm Q] getNet]
set flag_readers {}
foreach iterm [$flag_held getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend flag_readers $iterm }
}
set within_limit_east [gate buf_8 within_limit_east $near_area A $within_limit_near]
set flag_written [gate or2b_4 flag_written [list $flag_register] A $flag_held B_N $within_limit_east]
foreach iterm $flag_readers { move_pin $iterm $flag_written }
puts "Readers of the written flag: [llength $flag_readers]"

# Split the oversize base at A5
# The base flag is the written flag when A6 holds the same fragment, else
# the A5 copy of the read. Only the compare is late, so the registered terms
# are merged beside their registers and the compare joins them at each
# slice: the clean bit survives when the base is clear, that is when A6 is
# not the source or the area is within the limit.
set from_write [output_of "fragment_table.from_write_5\[7\]"]
set held_base [gate mux2_1 held_base [list $flag_register] \
  A0 [output_of "fragment_table.record_5\[254\]"] A1 $flag_held S $from_write]
set held_clear [gate nor2_1 held_clear [list $flag_register] A $held_base B [output_of "fragment_table.part_flags_5\[1\]"]]
set held_clear_far [gate buf_8 held_clear_far [list $flag_register] A $held_clear]
set other_source_near [gate inv_1 other_source_near [list $flag_register] A $from_write]
set other_source [gate buf_8 other_source [list $flag_register] A $other_source_near]
set within_limit_west [gate buf_4 within_limit_west $near_area A $within_limit_near]

# Classify the loads of an update enable
# Each load is followed forward to the A6 record registers that it reaches,
# through buffers and inverters first, whose count gives its polarity.
proc reached_bits {iterm} {
  set bits {}
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[$inst findITerm Q] ne "NULL"} {
      if {[regexp {fragment_table\.rec_push_data\\\[(\d+)\\\]} [$inst getName] match bit]} { lappend bits $bit }
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend queue [$load getInst] }
    }
  }
  return $bits
}

proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__diode_* $master]} {
      continue
    } elseif {[regexp {__(buf|clkbuf)_} $master]} {
      lappend loads {*}[enable_loads [output_net $inst] $inverted]
    } elseif {[regexp {__(inv|clkinv)_} $master]} {
      lappend loads {*}[enable_loads [output_net $inst] [expr {!$inverted}]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Gate the second-order update enables
# Each moment slice has one enable, the inverted output of a NAND of its
# registered clean bit and saturation terms. The oversize base gates the
# clean bit. A slice that also holds first-order bits keeps its enable for
# those, and its second-order loads move to a gated copy.
set first_second_order 135
set last_second_order 221
foreach slice {4 5 6} {
  set clean [output_of "fragment_table.moment_clean_5\[$slice\]"]
  set enable_gate ""
  foreach iterm [$clean getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      set enable_gate $iterm
    }
  }
  set nand [$enable_gate getInst]
  if {![string match *__nand3_* [[$nand getMaster] getName]]} { error "slice $slice enable is not a NAND3" }
  set first {}
  set second {}
  foreach load [enable_loads [output_net $nand] 0] {
    set bits [lsort -integer -unique [reached_bits [lindex $load 0]]]
    if {![llength $bits]} { error "an enable load of slice $slice reaches no record bit" }
    if {[lindex $bits 0] >= $first_second_order && [lindex $bits end] <= $last_second_order} {
      lappend second $load
    } elseif {[lindex $bits end] < $first_second_order} {
      lappend first $load
    } else {
      error "an enable load of slice $slice reaches bits $bits"
    }
  }
  puts "Slice $slice enable: [llength $first] first-order and [llength $second] second-order loads"
  set within [expr {$slice == 6 ? $within_limit_east : $within_limit_west}]
  set gated_clean [gate o211a_1 "clean_$slice" [list $nand] \
    A1 $other_source A2 $within B1 $held_clear_far C1 $clean]
  if {![llength $first]} {
    move_pin $enable_gate $gated_clean
    continue
  }
  set connections [list [[$enable_gate getMTerm] getName] $gated_clean]
  foreach iterm [$nand getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $enable_gate} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inverted {}
  set direct {}
  foreach load $second {
    if {[lindex $load 1]} {
      lappend inverted [lindex $load 0]
    } else {
      lappend direct [lindex $load 0]
    }
  }
  set update_n [gate nand3_4 "update_n_$slice" [list $nand] {*}$connections]
  foreach iterm $direct { move_pin $iterm $update_n }
  if {[llength $inverted]} {
    set update [gate inv_4 "update_$slice" [list $nand] A $update_n]
    foreach iterm $inverted { move_pin $iterm $update }
  }
}

# Legalize the new cells only
set locked {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} { incr moved }
}
puts "Cells added: [llength $added], base cells moved: $moved"

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets rerouted: [dict size $touched]"
global_route -end_incremental
global_connect

# Route the touched nets
# A pin without an access point on an untouched net is handled as in the
# base's route ECO. Cells never move here, so the placement stays the base's.
source $::env(FLOW_SCRIPTS)/route_retry.tcl
route_with_retry $reports/eco_drc.rpt

# Protect the rerouted nets against antennas
# Diodes go in with every other cell locked. The router also moves wires of
# nets next to the changed ones, so every net that breaks the rule and did not
# in the base counts, and a round repeats while any is left, three at most.
# The base's own violations are left to the base.
proc new_violations {report} {
  set count 0
  foreach name [antenna_nets $report] {
    if {$name ni $::base_antenna_nets} { incr count }
  }
  return $count
}

set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set violations [new_violations $reports/eco_antennas.rpt]
puts "Nets that break the antenna rule: $antennas, base $antennas_before, new $violations"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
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
  route_with_retry $reports/eco_drc_antennas_$round.rpt
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  set violations [new_violations $reports/eco_antennas.rpt]
  puts "Nets that break the antenna rule after round $round: $antennas, new $violations"
}

# Fill and check
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
puts "Routing violations left: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} { error "unrouted nets remain" }

# Find the next scan data pin after a net
# The path may pass buffers and hold delay cells that repair put on it.
proc scan_successor {net} {
  set nets [list $net]
  for {set level 0} {$level < 30 && [llength $nets]} {incr level} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} { return $iterm }
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} { lappend buffered [output_net $inst] }
      }
    }
    set nets $buffered
  }
  return NULL
}

# Report the scan chains
# Each chain is walked from its scan input through the scan data pins.
set report [open $reports/scan_chains.txt w]
puts $report "# chain length first last lockup_latches"
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set first ""
  set last ""
  while {[set iterm [scan_successor $net]] ne "NULL"} {
    set inst [$iterm getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latches
    } else {
      incr length
      if {$first eq ""} { set first [$inst getName] }
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  puts $report "$chain $length $first $last $latches"
  puts "Chain $chain: $length flops, $latches lockup latches"
}
close $report

# Save the revision
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $eco_dir/6_final.v
