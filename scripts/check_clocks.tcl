define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)

# extracted wires at each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
}

# The failing case puts two delay cells in front of the clock pin of the register that drives one port,
# in this session only.
if {[info exists ::env(LATE_PORT)]} {
    foreach pin [get_fanin -to [get_ports $::env(LATE_PORT)] -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            foreach step {1 2} {
                insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name late_clock_$step \
                    -net_name late_clock_$step
            }
            puts "late clock: two delay cells before [get_full_name $pin]"
            break
        }
    }
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    puts "minimum period $corner"
    report_clock_min_period -scenes $corner
}

source [file join [file dirname [info script]] .. flow report_clocks.tcl]
