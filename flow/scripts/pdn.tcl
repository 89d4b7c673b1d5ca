# Power grid

read_db $::env(FLOW_DIR)/2_4_pins.odb

# Connect the supplies
# Cells use VPWR and VGND with their wells, and the SRAMs vccd1 and vssd1.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on met1 and straps on met4 as in the stock grid. Met5 holds only five
# pairs of wide straps, each row of macros under two of them, and the rest of
# met5 stays free for chip routing over the strip.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 8.0 -spacing 4.0 -pitch 230.0 -offset 100.0
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs from met5 onto their met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(FLOW_DIR)/2_5_pdn.odb
