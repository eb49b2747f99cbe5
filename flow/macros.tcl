source [file join [file dirname [info script]] geometry.tcl]

# edge table: bank b is in buffer b/8 (0 north, 1 south) at place b%8 of its row
# active list: macro m is copy m/2 of half m%2 (half 0 serves lanes 0-3 and goes north)
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {bank\D*(\d+)} $name -> bank]} {
            error "macros: no bank number in $name"
        }
        set north [expr {$bank / 8 == 0}]
        set place [expr {$bank % 8}]
        set column [lindex $edge_columns [expr {$place / 2}]]
        set height $edge_height
        set side [expr {$place % 2}]
    } elseif {$master eq "fakeram7_64x256"} {
        if {![regexp {macro\D*(\d+)} $name -> number]} {
            error "macros: no macro number in $name"
        }
        set north [expr {$number % 2 == 0}]
        set column $active_columns
        set height $active_height
        set side [expr {$number / 2}]
    } else {
        continue
    }
    set x [lindex $column $side]
    set y [expr {$north ? $core_uy - $height : $core_ly}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    incr placed
}
if {$placed != 20} {
    error "macros: placed $placed macros, expected 20"
}

# northeast keep-out for the process and thermal monitor: no cells, no M1 to M7 wires
set keepout [list [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout

# the grid generator let M6 straps reach 16 nm into an obstruction, so the wire blockage is 1 um wider
set margin [expr {$dbu}]
set wires [list [expr {[lindex $keepout 0] - $margin}] [expr {[lindex $keepout 1] - $margin}] [$die xMax] [$die yMax]]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$wires
}
