# Timing repair on the extracted routes, as the router's post-route hook

# The repair extracts, sizes and buffers, routes again and keeps a round only
# if it gains. The margins are set by the level's back-end settings, since
# the flow clears its own repair margins before this stage.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
