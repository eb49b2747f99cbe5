# the floorplan's timing repair runs before any step of the stock flow bars the kit's don't-use cells
set_dont_use $::env(DONT_USE_CELLS)

# Repair splits nets of more than MAX_FANOUT loads. The global-route estimate reaches the loads of larger nets
# by much longer trees than the router draws, which read their wire delay up to twice the extracted.
set_max_fanout $::env(MAX_FANOUT) [current_design]
