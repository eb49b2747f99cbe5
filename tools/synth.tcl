# gatesyn tools/synth.tcl NETLIST STAGES_DIR SDC FILE_LIST [FLOORPLAN_DEF]
lassign $argv netlist stages sdc file_list floorplan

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

# floorplan of the layout, so that the rough placement behind the wire loads sees the die, macros and pins
if {$floorplan ne ""} {
    read_def $floorplan
}
link_design torun_pbe

read_sdc -read_dir /opt/signoff $sdc

# The flow's fanout limit on signal nets, the same that repair keeps (flow/limits.tcl): nets of more loads
# are split into buffer trees here, which the flow keeps, so that the estimate of synthesis and of every
# stage after it sees the same nets. Clock and reset nets are left to the tree builder.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# layout estimate of this flow
# The wires take the per-layer values fitted to sign-off's extraction. Port delays count from the registers'
# mean clock arrival once the tree is built, so the tree's depth must not count against the ports.
flow_source $::env(LAYER_PARASITICS_FILE)

# The netlist is built SYNTH_SETUP_MARGIN inside the core clock, and the estimate still reads its slack against
# the whole period.
set period [get_property [get_clocks clk] period]
set aim [expr {1.0 - $::env(SYNTH_SETUP_MARGIN) / $period}]
set_layout_estimate -figures [list latency 0 aim $aim hand_over 0 pin_trees $::env(MAX_FANOUT)]

synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist -flat -paths $netlist
