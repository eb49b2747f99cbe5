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

# the failing case of a group: two delay cells in front of the clock pin of one register of it
if {[info exists ::env(LATE_REGISTER)]} {
    set pin [get_pins $::env(LATE_REGISTER)/CLK]
    foreach step {1 2} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name late_register_$step \
            -net_name late_register_$step
    }
    puts "late clock: two delay cells before [get_full_name $pin]"
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    puts "minimum period $corner"
    report_clock_min_period -scenes $corner
}

source [file join [file dirname [info script]] .. flow report_clocks.tcl]

# Arrival of a group of registers against the spread of a reference group at each corner, such as
# registers that an ECO added against the unit whose branch of the tree clocks them.
if {[info exists ::env(CLOCK_GROUP)]} {
    lassign $::env(CLOCK_GROUP) group reference
    foreach corner {slow fast} {
        set spans {}
        foreach pattern [list $group $reference] {
            set lowest 1e9
            set highest -1e9
            set count 0
            foreach cell [get_cells -quiet $pattern] {
                if {![get_property $cell is_sequential] || [get_property $cell is_macro]} {
                    continue
                }
                if {$pattern eq $reference && [string match $group [get_full_name $cell]]} {
                    continue
                }
                set arrival [clock_arrival [get_pins [get_full_name $cell]/CLK] clk $corner]
                if {$arrival eq ""} {
                    continue
                }
                set lowest [expr {min($lowest, $arrival)}]
                set highest [expr {max($highest, $arrival)}]
                incr count
            }
            lappend spans $count $lowest $highest
        }
        puts [format "group %s %s: %d registers %.1f to %.1f ps, reference %s %d registers %.1f to %.1f ps" \
            $group $corner [lindex $spans 0] [lindex $spans 1] [lindex $spans 2] $reference {*}[lrange $spans 3 5]]
    }
}
