# outline, in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# macro masters
set edge_master [[ord::get_db] findMaster fakeram_256x64]
set active_master [[ord::get_db] findMaster fakeram7_64x256]
set edge_width [expr {[$edge_master getWidth] / double($dbu)}]
set edge_height [expr {[$edge_master getHeight] / double($dbu)}]
set active_width [expr {[$active_master getWidth] / double($dbu)}]
set active_height [expr {[$active_master getHeight] / double($dbu)}]

# Both rows share the columns: four edge-table pairs from the west edge, then the active-list pair. Macro
# corners lie on the 0.432 um grid, which holds both the 0.054 um sites and the 0.048 um pin tracks.
set column_grid 0.432
set edge_columns {}
set x $core_lx
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {ceil($x / $column_grid - 1e-6) * $column_grid}]
    set east [expr {ceil(($west + $edge_width + $::env(EDGE_CHANNEL)) / $column_grid - 1e-6) * $column_grid}]
    lappend edge_columns [list $west $east]
    set x [expr {$east + $edge_width}]
}

# the active-list pair ends 2 um short of the keep-out
set keepout_lx [expr {$die_ux - $::env(KEEPOUT)}]
set keepout_ly [expr {$die_uy - $::env(KEEPOUT)}]
set active_east [expr {floor(($keepout_lx - 2.0 - $active_width) / $column_grid) * $column_grid}]
set active_west [expr {floor(($active_east - $::env(ACTIVE_CHANNEL) - $active_width) / $column_grid) * $column_grid}]
set active_columns [list $active_west $active_east]
set row_east [expr {$active_east + $active_width}]

# pin channels between the macros of each pair, and the middle band between the rows
set channels {}
foreach column $edge_columns {
    lappend channels [list [expr {[lindex $column 0] + $edge_width}] [lindex $column 1]]
}
lappend channels [list [expr {$active_west + $active_width}] $active_east]
set band_ly [expr {$core_ly + max($edge_height, $active_height)}]
set band_uy [expr {$core_uy - max($edge_height, $active_height)}]
