# the routes that the correlation session estimates from, as segments in database units
read_db $::env(LAYOUT_ODB)
read_guides $::env(LAYOUT_GUIDES)
write_global_route_segments $::env(LAYERS_SEGMENTS)
