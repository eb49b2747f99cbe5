foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

# Registers and memories are counted apart, because the memories hang on the register tree but their clock
# pins are not balanced with it. Clock gates are left out, as they are no sinks.
foreach clock {clk cfg_clk} {
    set groups [dict create registers {} memories {}]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match "ICG*" [get_property $cell ref_name]]} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            continue
        }
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set group [expr {[$master isBlock] ? "memories" : "registers"}]
        dict lappend groups $group $arrival
    }

    dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
            continue
        }
        set earliest 1e9
        set latest -1e9
        set sum 0.0
        foreach arrival $arrivals {
            lassign $arrival early late
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        puts [format "insertion %s %s %s: %d pins, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
            $::env(INSERTION_CORNER) $clock $group [llength $arrivals] $earliest \
            [expr {$sum / [llength $arrivals]}] $latest]
    }
}

report_clock_latency -digits 1
