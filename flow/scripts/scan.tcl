# Scan replacement

read_db $::env(FLOW_DIR)/2_5_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# Each sky130 flop has a twin with the same pins plus SCD and SCE, and keeps
# its name so that the registers still match the RTL. The enable joins
# scan_en now. Each scan input is looped from the flop's own output until
# the chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} { error "no scan twin for $master ($name)" }
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Connect the new cells' supplies
global_connect

write_db $::env(FLOW_DIR)/2_6_scan.odb
