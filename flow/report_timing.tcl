define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] rc.tcl]

# wires as the stage sees them
set stage_parasitics [expr {[info exists ::env(LAYOUT_PARASITICS)] ? $::env(LAYOUT_PARASITICS) : "placement"}]
switch $stage_parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        read_guides $::env(LAYOUT_GUIDES)
        estimate_parasitics -global_routing
    }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(LAYOUT_RC_RULES)
        write_spef $::env(LAYOUT_SPEF)
        read_spef $::env(LAYOUT_SPEF)
    }
}

# Behind the tree the port delays count from the mean clock arrival, so the constraints are read once the
# clock wires are known.
set tree_built [expr {[info exists ::env(LAYOUT_TREE)] && $::env(LAYOUT_TREE)}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# cells and area, without taps, end caps and fill
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst isBlock]} {
        incr macros
    } elseif {$type ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr cells
    }
}
puts "cells $cells"
puts "macros $macros"
report_design_area

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$tree_built} {
    source [file join [file dirname [info script]] report_clocks.tcl]
}
