# Area-limit revision

design = "$eco/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/flow/results/sky130hd/contour_tracer/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The start is the base's routed database, which the ECO's make rule links here
[frozen]
start = "$eco/start.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["registers.ctrl_area_limit*", "registers.apb_hold_area_limit*", "registers.cfg_area_limit*"]
reason = "The six area-limit flip-flops are new sinks on existing clock leaves of their own clocks"

[[crossing]]
scheme = "qualified"
from = ["registers.apb_hold_area_limit"]
reason = "Held area limit, loaded into the pixel-side shadow with the rest of the configuration. Like the other held words it has no reset and changes only in the cycle that the request toggles, once the acknowledge has returned, so presetn leaves it as the pixel side may load it, unless presetn falls inside the setup time of the loading edge"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
