foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
source [file join [file dirname [info script]] rc.tcl]
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

switch $::env(VIEW) {
    liberty {
        write_timing_model -library_name torun_pbe_$::env(VIEW_CORNER) $::env(VIEW_OUTPUT)

        # The writer takes an input that the constraints bound by a max delay ignoring clock latency (the
        # resets into their synchronizers) as a setup check at the register, which credits the clock tree's
        # insertion delay to the port. The figure that the constraints hold, the delay from the port to the
        # register plus its setup time, is written beside the view for scripts/handoff.py derate.
        source [file join [file dirname [info script]] port_clocks.tcl]
        ports_from_clock_edges
        set figures [open $::env(VIEW_OUTPUT).path_delays w]
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in {clk cfg_clk}} {
                continue
            }
            set end [lindex [find_timing_paths -path_delay max -from $port -sort_by_slack -group_path_count 1 \
                -endpoint_path_count 1] 0]
            if {$end ne "" && [$end is_path_delay]} {
                puts $figures [format "%s\t%.4f\t%s" $name [expr {([$end data_arrival_time] + [$end margin]) * 1e12}] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        close $figures

        # The writer's output arcs leave out the derates and part of the output net (seen: up to 4.6 ps at SS
        # on the union outputs after the derate). The flat late and early arrival of each output at the
        # constraints' load is written beside the view, for scripts/handoff.py derate to anchor its arcs to.
        set arrivals [open $::env(VIEW_OUTPUT).port_arrivals w]
        foreach port [all_outputs] {
            set figures {}
            foreach side {max min} {
                set end [lindex [find_timing_paths -path_delay $side -to $port -sort_by_slack -group_path_count 1 \
                    -endpoint_path_count 1] 0]
                lappend figures [expr {$end eq "" ? "none" : [format %.4f [expr {[$end data_arrival_time] * 1e12}]]}]
            }
            puts $arrivals [join [concat [list [get_full_name $port]] $figures] "\t"]
        }
        close $arrivals
    }
    constraints {
        write_sdc $::env(VIEW_OUTPUT)
    }
    abstract {
        # The keep-out's routing obstructions only steer the block's own router. The chip routes to its
        # monitor there, so they are taken out and the abstract leaves M1 to M7 free over the keep-out.
        set block [ord::get_db_block]
        foreach obstruction [$block getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
        write_abstract_lef $::env(VIEW_OUTPUT)
    }
}
