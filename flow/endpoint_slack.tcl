foreach lib $::env(ENDPOINT_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

report_tns -digits 1
report_wns -digits 1

# worst path of every endpoint below ENDPOINT_SLACK ps
set limit [expr {[info exists ::env(ENDPOINT_SLACK)] ? $::env(ENDPOINT_SLACK) : 0}]
set delay [expr {[info exists ::env(ENDPOINT_DELAY)] ? $::env(ENDPOINT_DELAY) : "max"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set table [open $::env(ENDPOINT_TABLE) w]
puts $table "slack\tstart\tend\tstart_clock\tend_clock\tlevels"
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set levels [llength [get_property $path points]]
    puts $table [format "%.2f\t%s\t%s\t%s\t%s\t%d" [get_property $path slack] $start $end \
        [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] $levels]
}
close $table
puts "endpoints [llength $paths] below $limit ps"

# worst setup path of each input port group, with the hold cells on it, which take time from the port budget
foreach {name ports} {vertex {vertex_valid vertex_data[*]} union_ready union_ready} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports $ports] -group_path_count 1] 0]
    set holds 0
    set hold_delay 0.0
    set entered ""
    foreach point [get_property $path points] {
        set inst [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {![string match "hold*" $inst]} {
            continue
        }
        if {$inst ne [lindex $entered 0]} {
            set entered [list $inst [get_property $point arrival]]
            incr holds
        } else {
            set hold_delay [expr {$hold_delay + [get_property $point arrival] - [lindex $entered 1]}]
        }
    }
    puts [format "port %s: slack %.1f ps to %s, %d hold cells of %.1f ps" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $holds $hold_delay]
}

report_checks -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
