# The change's paths, one corner a session: from the spare sites as placed, every wire estimated from
# placement, or on a routed database with the parasitics of a SPEF
foreach lib $::env(CHANGE_LIBS) {
    read_liberty $lib
}
read_db $::env(CHANGE_CONNECTED_ODB)
if {[info exists ::env(CHANGE_SPEF)]} {
    read_spef $::env(CHANGE_SPEF)
} else {
    source [file join [file dirname [info script]] rc.tcl]
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHANGE_SDC)
set_propagated_clock [all_clocks]

set check [expr {$::env(CHANGE_CORNER) eq "SS" ? "max" : "min"}]
foreach endpoint $::env(CHANGE_ENDPOINTS) {
    puts "metal paths: $check to $endpoint"
    report_checks -path_delay $check -to [get_pins $endpoint] -fields {fanout cap slew} -digits 1 -format full_clock_expanded
}
foreach startpoint $::env(CHANGE_STARTPOINTS) {
    puts "metal paths: $check from $startpoint"
    report_checks -path_delay $check -from [get_pins $startpoint] -digits 1
}
foreach net [expr {[info exists ::env(CHANGE_THROUGH)] ? $::env(CHANGE_THROUGH) : {}}] {
    puts "metal paths: $check through $net"
    report_checks -path_delay $check -through [get_nets $net] -digits 1
}
