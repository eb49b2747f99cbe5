# The clock of each port by the interface: the register port, its reset and the last scan chain on cfg_clk,
# every other port on clk.
proc port_clock {port} {
    if {[string match cfg_* $port] || $port in {scan_in[15] scan_out[15]}} {
        return cfg_clk
    }
    return clk
}

# every port but the clocks from the edge of its clock at the clock port, with no external delay
proc ports_from_clock_edges {} {
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {$name in {clk cfg_clk}} {
            continue
        }
        if {[sta::port_direction $port] eq "input"} {
            set_input_delay 0 -clock [port_clock $name] $port
        } else {
            set_output_delay 0 -clock [port_clock $name] $port
        }
    }
}
