# gatesyn tools/synth.tcl NETLIST STAGES_DIR SDC FILE_LIST
lassign $argv netlist stages sdc file_list

set_thread_count 8

# slow corner, first flavour; the macros come last because the first file sets the units
foreach lib [concat $::env(KIT_SYNTH_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)]
set_dont_use -quiet $::env(KIT_DONT_USE)
set_tie_cells -high $::env(KIT_TIE_HIGH) -low $::env(KIT_TIE_LOW)

# registers as written
# Registers keep their names and polarity, and none is joined or dropped for being constant, so that the
# equivalence and RTL checks pair them by name and the scan swap finds a DFFHQN for every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $list
read_rtl -top torun_pbe {*}$files
set_keep_hierarchy -all -across
link_design torun_pbe

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist -flat -paths $netlist
