# core clock, from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, from the tester
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 26 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# shift mode: scan_en is held high by the tester, so every scan register takes its scan input, every lane
# clock gate is open and every memory clock gate is closed
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# port drivers and loads
# timing views are written with WRITE_VIEWS set, because a driving cell would add its delay to every arc of the view
if {![info exists ::env(WRITE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core-side ports, 4 ns from the tester
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {vertex_valid vertex_data[*] union_ready}]
set core_outputs [get_ports {vertex_ready union_valid union_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port, 4 ns from the tester
set port_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_outside -max 4000 $cfg_inputs
set_input_delay {*}$port_outside -min 0 $cfg_inputs
set_output_delay {*}$port_outside -max 4000 $cfg_outputs
set_output_delay {*}$port_outside -min 0 $cfg_outputs

# scan ports, at 40% of the clock of their chain (chain 15 holds the cfg_clk registers)
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_inputs [get_ports scan_in[$chain]]
    lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$port_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[15]}]

# resets
# The reset pins get a nominal zero delay against the clock of their synchronizer, so that the first stage is
# a clocked endpoint. The maximum delay below is what bounds them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$port_outside 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous at the pin and only reach the two-stage reset synchronizers. The
# bound of one shift period keeps the pin-to-synchronizer wire within what the tester allows.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no hold check on an unclocked reset pin, see the bound above
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossings
# The register port's held data and its request level still reach D pins in the core, whose hold checks the
# kit's scan flops keep although scan_en has deselected those pins. Nothing crosses through them while the
# chains shift, so they get no hold check, as in func. Their setup stays checked at the shift period.
set core_first {}
foreach pin [all_registers -clock [get_clocks clk] -data_pins] {
    if {[string match {*stage1_q*/D} [get_full_name $pin]]} {
        lappend core_first $pin
    }
}
set port_first {}
foreach pin [all_registers -clock [get_clocks cfg_clk] -data_pins] {
    if {[string match {*stage1_q*/D} [get_full_name $pin]]} {
        lappend port_first $pin
    }
}
set held_to_core [get_cells -hierarchical {*hold_addr_q* *hold_wdata_q* *hold_write_q*}]
set held_to_port [get_cells -hierarchical {*rdata_hold_q*}]
# deselected D pins across the clocks, see above
set_false_path -hold -from [get_clocks cfg_clk] -to $core_first
set_false_path -hold -from [get_clocks clk] -to $port_first
set_false_path -hold -from $held_to_core -to [get_clocks clk]
set_false_path -hold -from $held_to_port -to [get_clocks cfg_clk]
