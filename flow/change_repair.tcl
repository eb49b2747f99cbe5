define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics of sign-off where a run left them, else the router's own extraction
proc read_parasitics {} {
    set folder [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
    if {$folder ne "" && [file exists $folder/SS.spef] && [file exists $folder/FF.spef]} {
        read_spef -corner slow $folder/SS.spef
        read_spef -corner fast $folder/FF.spef
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/7_3_repair.spef
        read_spef $::env(RESULTS_DIR)/7_3_repair.spef
    }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] limits.tcl]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "change repair: setup %.1f ps, hold %.1f ps before" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# place and pins of every cell, to find the nets that the repair touched
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
    }
    return $cells
}

proc touched_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName] [lmap iterm [$inst getITerms] { $iterm getNet }]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict values $nets
}

set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts "change repair: $slews slew, $capacitances capacitance and $fanouts fanout violations"

# One round as the flow's last fix has it, but without margins: the release met every limit, so only
# what the change broke is repaired, and hold is left alone while it is met.
if {$setup < 0 || $hold < 0 || $slews > 0 || $capacitances > 0 || $fanouts > 0} {
    set before [snapshot]
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin $::env(CAP_MARGIN)
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0 -verbose
    }
    if {$hold < 0} {
        unset_dont_use $::env(HOLD_BUFFERS)
        repair_timing -hold -hold_margin 0 -verbose
        set_dont_use $::env(DONT_USE_CELLS)
    }

    # only new and resized cells move
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched [touched_nets $before]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "change repair: [llength $touched] nets routed again"
    set list [open $::env(CHANGE_REPORT_DIR)/repair_nets.txt w]
    puts $list [join [lsort [lmap net $touched { $net getName }]] "\n"]
    close $list
    global_route -end_incremental
    write_guides $::env(RESULTS_DIR)/route.guide
    detailed_route -output_drc $::env(REPORTS_DIR)/7_3_repair_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    read_parasitics
    puts [format "change repair: setup %.1f ps, hold %.1f ps after" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
    puts "change repair: nothing to repair"
    set list [open $::env(CHANGE_REPORT_DIR)/repair_nets.txt w]
    close $list
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
