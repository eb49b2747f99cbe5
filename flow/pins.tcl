source [file join [file dirname [info script]] geometry.tcl]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# vertex stream on the west edge, union stream on the east edge, both in the middle band
set band "[expr {$band_ly + 2}]-[expr {$band_uy - 2}]"
set_io_pin_constraint -pin_names [port_names {vertex_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {union_*}] -region right:$band

# clocks, resets and the register port on the south edge, east of the south macro row
set south_east "[expr {$row_east + 2}]-[expr {$core_ux - 2}]"
set_io_pin_constraint -pin_names [port_names {clk rst_n cfg_*}] -region bottom:$south_east

# scan ports in the mouths of the south pin channels, three chains to each edge-table channel and the rest,
# with scan_en, to the active-list channel
set channel_chains {{0 1 2} {3 4 5} {6 7 8} {9 10 11} {12 13 14 15}}
foreach channel $channels chains $channel_chains {
    set names [expr {[llength $chains] > 3 ? "scan_en" : ""}]
    foreach chain $chains {
        lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    lassign $channel west east
    set_io_pin_constraint -pin_names $names -region bottom:[expr {$west + 1}]-[expr {$east - 1}]
}

# Since release 1.3 every pin stays where release 1.2 put it, so that the chip's floorplan takes the block
# unchanged. The table holds those places, and the regions above only place a pin that it lacks.
set table [file join [file dirname [info script]] pin_places.tsv]
if {[file exists $table]} {
    set placed 0
    set file [open $table]
    foreach line [split [read $file] "\n"] {
        if {[string match "#*" $line] || [string match "pin\t*" $line] || $line eq ""} {
            continue
        }
        lassign [split $line "\t"] name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $file
    puts "pins: $placed pins at their places of release 1.2"
    if {$placed < [llength [get_ports *]]} {
        place_pins -hor_layers M4 -ver_layers M5
    }
} else {
    place_pins -hor_layers M4 -ver_layers M5
}
