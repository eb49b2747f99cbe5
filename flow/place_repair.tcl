# setup repair on the legal placement, so that the clock tree starts from a placement that meets timing
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
