# Floorplan

read_db $::env(SYNTH_DIR)/1_synth.odb
set block [ord::get_db_block]

# Size the outline
# The 4,440 x 1,110 um outline is the default. With CORE_UTILIZATION set, a 4:1 core is
# sized from the synthesized cell and macro area instead.
set margin $::env(CORE_MARGIN)
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_height [expr {sqrt($area / ($::env(CORE_UTILIZATION) / 100.0) / 4.0)}]
  set die_width [expr {4.0 * $core_height + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts "Outline from [format %.0f $area] um2 at $::env(CORE_UTILIZATION)%"
} else {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
}
puts "Die [format %.2f $die_width] x [format %.2f $die_height] um"

# Make rows and tracks
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
