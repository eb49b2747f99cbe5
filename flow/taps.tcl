set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows end 1 um short of the keep-out, where its wire blockage starts, so that neither cells nor rails enter it
set die [$block getDieArea]
set keepout_lx [expr {[$die xMax] - round(($::env(KEEPOUT) + 1.0) * $dbu)}]
set keepout_ly [expr {[$die yMax] - round(($::env(KEEPOUT) + 1.0) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly || [$box xMax] <= $keepout_lx} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keepout_lx - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
    }
}

# taps every 25 um, well inside the 30 um that sign-off allows
tapcell \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -distance 25 \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
