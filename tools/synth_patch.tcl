# gatesyn tools/synth_patch.tcl NETLIST TOP PERIOD_PS SETUP_MARGIN_PS FILES..
# the logic of a change on its own, mapped as the block was, with its registers as written
set files [lassign $argv netlist top period margin]

set_thread_count 4
foreach lib [concat $::env(KIT_SYNTH_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)]
set_dont_use -quiet $::env(KIT_DONT_USE)
set_tie_cells -high $::env(KIT_TIE_HIGH) -low $::env(KIT_TIE_LOW)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files
link_design $top

set constraints [file rootname $netlist].sdc
set sdc [open $constraints w]
puts $sdc "create_clock -name clk -period $period \[get_ports clk\]"
puts $sdc "set_clock_uncertainty -setup $margin \[get_clocks clk\]"
close $sdc
read_sdc $constraints

synthesize
report_results
report_cell_usage -flat
write_netlist -flat -paths $netlist
