proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# registers next to the ports, found through the timing graph from every port but the clocks and scan_en
set port_pins {}
set inputs [get_ports -filter "direction == input"]
foreach port $inputs {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk scan_en}} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential]} {
            dict set port_pins [get_full_name $cell] 1
        }
    }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
    }
}

foreach clock {clk cfg_clk} {
    set sinks [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set lowest 1e9
        set highest -1e9
        set port_count 0
        set port_worst 0
        set port_worst_name ""
        foreach pin $sinks {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string match "ICG*" [get_property $cell ref_name]]} {
                continue
            }
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                continue
            }
            set lowest [expr {min($lowest, $arrival)}]
            set highest [expr {max($highest, $arrival)}]
            if {[dict exists $port_pins [get_full_name $cell]]} {
                incr port_count
                set gap [expr {abs($arrival - $mean)}]
                if {$gap > $port_worst} {
                    set port_worst $gap
                    set port_worst_name [get_full_name $pin]
                }
            }
        }
        puts [format "clock %s %s: mean arrival %.1f ps, registers %.1f to %.1f ps, skew %.1f ps" \
            $clock $corner $mean $lowest $highest [expr {$highest - $lowest}]]
        puts [format "clock %s %s: %d port registers, farthest %.1f ps from the mean (%s)" \
            $clock $corner $port_count $port_worst $port_worst_name]
    }
}

foreach corner {slow fast} {
    puts "clock skew $corner"
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
