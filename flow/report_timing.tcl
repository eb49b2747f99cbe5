foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
