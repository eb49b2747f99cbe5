foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design torun_pbe
read_spef $::env(CHECK_SPEF)

# The timing views are written from a session of the func constraints without input driving cells. The
# same constraints are read here, so that the exceptions, derates, case analysis and output loads are
# those of the views, and every port is then timed from the clock port's edge with no external delay and
# no uncertainty, which a Liberty view leaves to the chip.
set ::env(WRITE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk cfg_clk} {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
}
source [file join [file dirname [info script]] port_clocks.tcl]
ports_from_clock_edges
set clock_ports {clk cfg_clk}

set memories {fakeram_256x64 fakeram7_64x256}

# one line a port and arc: the worst path's start and end, the figure a Liberty view holds for it, the data
# arrival and the capturing clock's delay (for the derates' share), and whether it passes a memory
proc path_facts {facts arc port clock side from_or_to} {
    global memories
    set ends [find_timing_paths -path_delay $side $from_or_to [get_ports $port] -sort_by_slack -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $facts "none\t$arc\t$port\t$clock"
        return
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [expr {[$end slack] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set target_delay 0.0
    if {[$end is_check]} {
        set target_delay [expr {[$end target_clk_delay] * 1e12}]
    }
    # A Liberty view gives an input's setup and hold against the edge at the clock port, and an output's
    # delay from it: with no external delay, uncertainty or common clock path, setup is the data arrival
    # less the capturing clock's delay plus the register's setup time, and hold the clock's delay plus the
    # hold time less the arrival. A max delay that ignores clock latency counts from the port alone.
    switch $arc {
        setup { set value [expr {$arrival - $target_delay + $margin}] }
        hold { set value [expr {$target_delay + $margin - $arrival}] }
        default { set value $arrival }
    }
    set memory 0
    foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && [[[$pin instance] cell] name] in $memories} {
            set memory 1
        }
    }
    set kind [expr {[$end is_path_delay] ? "path_delay" : ([$end is_check] ? "check" : "output")}]
    puts $facts [join [list path $arc $port $clock $start $finish [format %.4f $value] [format %.4f $arrival] \
        [format %.4f $target_delay] $memory $kind] "\t"]
}

set facts [open $::env(CHECK_FACTS) w]
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set clock [port_clock $name]
    if {[sta::port_direction $port] eq "input"} {
        path_facts $facts setup $name $clock max -from
        path_facts $facts hold $name $clock min -from
    } else {
        path_facts $facts delay $name $clock max -to
        path_facts $facts min_delay $name $clock min -to
    }
}
close $facts
