foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design torun_pbe
read_spef $::env(CHECK_SPEF)

# The timing views are written without a driving cell and with the loads of the func constraints, so the
# same ports are timed here from the clock pins' edges with no external delay.
create_clock -name clk -period 869.5 [get_ports clk]
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk [get_ports {vertex_data[*] vertex_valid union_ready}]
set_output_delay 0 -clock clk [get_ports {union_data[*] union_valid vertex_ready}]
set_input_delay 0 -clock cfg_clk [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay 0 -clock cfg_clk [get_ports {cfg_ack cfg_rdata[*]}]

set facts [open $::env(CHECK_FACTS) w]
foreach {arc port side end} {
    setup vertex_data[0] max -from
    hold vertex_data[0] min -from
    delay union_data[0] max -to
    min_delay union_data[0] min -to
    setup cfg_wdata[0] max -from
    hold cfg_wdata[0] min -from
    delay cfg_rdata[0] max -to
} {
    set path [lindex [find_timing_paths -path_delay $side $end [get_ports $port] -sort_by_slack] 0]
    if {$path eq ""} {
        puts $facts "missing\t$arc\t$port"
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set finish [get_full_name [get_property $path endpoint]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $facts "path\t$arc\t$port\t$side\t$start\t$finish\t[format %.4f [get_property $path slack]]\t[format %.4f $arrival]"
    report_checks -path_delay $side $end [get_ports $port] -format full_clock_expanded -digits 4
}
close $facts
