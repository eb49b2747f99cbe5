set block [ord::get_db_block]
set db [ord::get_db]

# Leaf buffers of the register tree: clock buffers whose nets reach registers, found from the root down
# without entering the lane clock gates.
proc leaf_buffers {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "BUF*" $master] || [string match "INV*" $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_buffers $output]
            }
        } elseif {![string match "ICG*" $master]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Each memory clock gate hangs on the net that feeds the leaf buffer nearest to it, so that the gate takes
# the place of a leaf buffer and its memory is clocked at the same level of the tree as the registers around it.
set root_net [[$block findInst clock_root] findITerm Y]
set leaves [leaf_buffers [$root_net getNet]]
# The gate drives the memory's 25 fF clock pin, which the smallest gate takes 159 ps and a 308 ps slew to do
# at SS, so it becomes the size that matches the leaf buffers.
set memory_gate [$db findMaster ICGx4_ASAP7_75t_L]
set hung 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        continue
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set gap [distance $x $y $pin_x $pin_y]
        if {$gap < $best} {
            set best $gap
            set nearest $leaf
        }
    }
    $clock_pin connect [[$nearest findITerm A] getNet]
    $inst swapMaster $memory_gate
    incr hung
}
puts "clock repair: $hung memory clock gates hung on the register tree"
detailed_placement

# Port delays count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# setup and hold at both corners, with the delay cells freed for hold alone
unset_dont_use $::env(HOLD_BUFFERS)
# slack over this stage's margin back to area and power first, then setup and hold repair
repair_timing -recover_power 100 -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
