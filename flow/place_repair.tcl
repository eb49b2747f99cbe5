# setup repair on the legal placement, so that the clock tree starts from a placement that meets timing
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
# The setup repair's first sizing pass takes the worst slack in its table from -0.8 to +86.9 ps to mend three
# endpoints, and the placement ends 26.7 ps over its margin (layout of 1.0.1). Slack that no later margin asks
# for is area and power, so it is given back down to this stage's margin.
repair_timing -recover_power 100 -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
