foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# clock-gating setup and hold at the enable of every memory clock gate
set gates 0
foreach pin [get_pins -hierarchical *u_ram.u_gate*/ENA] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "gate %s setup %s hold %s" [get_full_name $pin] $setup $hold]
    incr gates
}
puts "gates: $gates"
