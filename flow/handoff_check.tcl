foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design torun_pbe
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
set facts [open $::env(CHECK_FACTS) w]
foreach input {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    puts $facts "input\t$input\t[file normalize $::env($input)]"
}
set_cmd_units -time ns
foreach side {max min} {
    puts $facts "worst\t$side\t[format %.6f [worst_slack -$side]]"
}
close $facts

report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

# worst slews and loads against their limits
report_check_types -max_slew -max_capacitance -max_count 3 -verbose -digits 4
