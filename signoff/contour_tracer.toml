include = ["signoff/contour_tracer.limits.toml", "signoff/$variant.toml"]
name = "contour_tracer-$variant"
patience = 2

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the chains are stitched after placement, so the synthesized netlist and the RTL have neither"

[[retimed]]
registers = ["fragment_table.moments.factor_high_2[0]", "fragment_table.moments.factor_3[0]"]
reason = "Bit 0 of the odd factor is always 1, so synthesis ties it off and removes both flip-flops"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["registers.apb_config_request", "registers.apb_fresh", "registers.apb_saw_px_fresh", "registers.apb_status_ack", "registers.px_config_ack", "registers.px_fresh", "registers.px_saw_apb_fresh", "registers.px_status_request"]
reason = "Request, acknowledge and fresh flags of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_px_n"]
to = ["pixel_reset.held", "pixel_reset.meta"]
modes = ["func"]
reason = "Pixel reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset.held", "apb_reset.meta"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pixel_reset.held"]
modes = ["func"]
reason = "The pixel domain's reset state reaches the APB side through a synchronizer, so that register accesses answer pslverr while the pixel side is in reset"

[[crossing]]
scheme = "qualified"
from = ["registers.px_hold_lines", "registers.px_hold_records", "registers.px_hold_overflow_lines", "registers.px_hold_dropped_words", "registers.px_hold_loaded", "registers.px_hold_overflow_event", "registers.px_hold_dropped_event", "registers.px_hold_request", "registers.apb_hold_enable", "registers.apb_hold_threshold"]
reason = "Held words of a transfer, loaded on the synchronized request. They have no reset and change only in the cycle that the sender's request flag toggles, once the acknowledge has returned, so a reset of the sender that clears its request flag makes the receiver load the same words once more. Only a sender reset inside the setup time of the loading edge can leave them mixed"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold shift data for half a cycle where a scan chain passes from the APB clock tree to the pixel clock tree"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are accessed as whole words, so the two byte-address bits are not decoded"

# Supply feed
# The chip joins the grid only at the ends of the met5 straps, on the east and
# west edges, because the neighbours abut to the north and south. The grid's
# full-length met5 straps run from x 5.52 to 4,574.70 um in five pairs, 8 um
# wide with 4 um between them, every 230 um from 100 um above the core's lower
# edge at 5.44 um. Their centres are therefore at y = 105.44 + 230 k (VSS) and
# 117.44 + 230 k (VDD) for k = 0 to 4, and each feed point sits 4 um in from
# a strap end.
[power]
sources.VDD = [
  ["met5", 9.52, 117.44], ["met5", 9.52, 347.44], ["met5", 9.52, 577.44], ["met5", 9.52, 807.44], ["met5", 9.52, 1037.44],
  ["met5", 4570.70, 117.44], ["met5", 4570.70, 347.44], ["met5", 4570.70, 577.44], ["met5", 4570.70, 807.44], ["met5", 4570.70, 1037.44],
]
sources.VSS = [
  ["met5", 9.52, 105.44], ["met5", 9.52, 335.44], ["met5", 9.52, 565.44], ["met5", 9.52, 795.44], ["met5", 9.52, 1025.44],
  ["met5", 4570.70, 105.44], ["met5", 4570.70, 335.44], ["met5", 4570.70, 565.44], ["met5", 4570.70, 795.44], ["met5", 4570.70, 1025.44],
]
