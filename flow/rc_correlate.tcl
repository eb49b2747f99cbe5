foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(LAYOUT_RC)
read_guides $::env(LAYOUT_GUIDES)
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set path_count [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 1000}]
set output [open $::env(CORRELATION_TABLE) w]
puts $output "wns\testimate\t[expr {[sta::worst_slack_cmd max] * 1e12}]"

# late wire delay into a load pin in ps, the mean of its rise and fall arcs
proc wire_delay {pin} {
    set delays {}
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                lappend delays [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
            }
        }
        $edges finish
    }
    if {![llength $delays]} {
        return ""
    }
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays] * 1e12}
}

# loads and name of the net that drives a load pin: cell input pins and top-level output ports
set ::fanouts [dict create]
proc net_fanout {pin} {
    if {[$pin is_top_level_port]} {
        set net [get_nets -quiet -of_objects [get_ports [sta::get_full_name $pin]]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
        return [list 0 {}]
    }
    set name [get_full_name $net]
    if {![dict exists $::fanouts $name]} {
        set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        dict set ::fanouts $name $count
    }
    list [dict get $::fanouts $name] $name
}

# Load pins of the worst paths, one path an endpoint. A path lists its pins from the endpoint back to the
# clock source, so the pins behind the startpoint belong to the launching clock.
set ends [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set start [sta::get_full_name [get_property $end startpoint]]
    set part data
    set loads {}
    foreach pin [[$end path] pins] {
        if {[sta::get_full_name $pin] eq $start} {
            set part clock
        }
        set load [expr {[$pin is_top_level_port] ? [sta::pin_direction $pin] eq "output" : [sta::pin_direction $pin] eq "input"}]
        if {$load} {
            lappend loads [list $part $pin [wire_delay $pin] [net_fanout $pin]]
        }
    }
    lappend paths [list [expr {[$end slack] * 1e12}] [sta::get_full_name [$end pin]] $loads]
}

# the same arcs on sign-off's extraction
read_spef $::env(CORRELATION_SPEF)
puts $output "wns\textracted\t[expr {[sta::worst_slack_cmd max] * 1e12}]"
set index 0
foreach path $paths {
    lassign $path slack endpoint loads
    foreach load $loads {
        lassign $load part pin estimate driving
        if {$estimate eq ""} {
            continue
        }
        lassign $driving fanout net
        puts $output "arc\t$index\t$slack\t$endpoint\t$part\t[sta::get_full_name $pin]\t$estimate\t[wire_delay $pin]\t$fanout\t$net"
    }
    incr index
}
close $output
