# core clock
set core_period 800
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 26 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode: scan_en is tied low by the tester, so the scan muxes and clock gate test enables are off
set_case_analysis 0 [get_ports scan_en]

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

# vertex stream
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 350 [get_ports {vertex_valid vertex_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {vertex_valid vertex_data[*]}]
set_output_delay {*}$core_outside -max 350 [get_ports vertex_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vertex_ready]

# union stream
set_input_delay {*}$core_outside -max 390 [get_ports union_ready]
set_input_delay {*}$core_outside -min 0 [get_ports union_ready]
set_output_delay {*}$core_outside -max 390 [get_ports {union_valid union_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {union_valid union_data[*]}]

# register port
set port_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_outside -max 8000 $cfg_inputs
set_input_delay {*}$port_outside -min 0 $cfg_inputs
set_output_delay {*}$port_outside -max 8000 $cfg_outputs
set_output_delay {*}$port_outside -min 0 $cfg_outputs

# scan ports, at 40% of the clock of their chain (chain 15 holds the cfg_clk registers)
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_inputs [get_ports scan_in[$chain]]
    lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$port_outside -max 8000 [get_ports {scan_in[15]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_outside -max 8000 [get_ports {scan_out[15]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[15]}]

# resets
# The reset pins get a nominal zero delay against the clock of their synchronizer, so that the first stage is
# a clocked endpoint. The maximum delay below is what bounds them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$port_outside 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous at the pin and only reach the two-stage reset synchronizers, which
# take out metastability. The bound of one core period keeps the pin-to-synchronizer wire short, and hold is
# not checked because the pin has no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no hold check on an unclocked reset pin, see the bound above
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossings
# Every level that crosses between clk and cfg_clk enters the D pin of a synchronizer first stage, found
# by its clock and name. The bound of one clk period, the faster clock, limits the skew between a request
# or acknowledge level and the data that it qualifies to less than the extra cycle of the second stage.
# Paths from the stage's own clock, such as its reset, and its scan input stay plainly timed.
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
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_first
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $port_first
# the synchronizer resolves the crossing, so no hold check applies
set_false_path -hold -from [get_clocks cfg_clk] -to $core_first
set_false_path -hold -from [get_clocks clk] -to $port_first

# Address, write data and the write flag are held in u_cfg_port from before the request is raised until the
# acknowledge returns, and read data in u_registers from before the acknowledge is raised until the request
# drops. The same one-period bound keeps them ahead of the synchronized level that qualifies them.
set held_to_core [get_cells -hierarchical {*hold_addr_q* *hold_wdata_q* *hold_write_q*}]
set held_to_port [get_cells -hierarchical {*rdata_hold_q*}]
set_max_delay $core_period -ignore_clock_latency -from $held_to_core -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $held_to_port -to [get_clocks cfg_clk]
# held data is stable while the qualifying level crosses, so no hold check applies
set_false_path -hold -from $held_to_core -to [get_clocks clk]
set_false_path -hold -from $held_to_port -to [get_clocks cfg_clk]
