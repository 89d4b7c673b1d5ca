# Trial route of the route ECO
# One pass on a copy of the database shows a pin without an access point
# (DRT-1231) before the real route meets it. Nothing is saved.

read_db $::env(TRIAL_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter 1 -verbose 1
