foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(LAYOUT_RC)
read_guides $::env(LAYOUT_GUIDES)

# The estimate is linear in each layer's resistance and capacitance. With one layer at 1 kohm/um and 1 fF/um
# and the others near zero, each net's estimated C and R are its length on that layer as the estimate counts
# it (plus via resistance). The last run gives the via resistance alone.
set layers {M2 M3 M4 M5 M6 M7}
foreach unit [concat $layers none] {
    foreach layer $layers {
        set value [expr {$layer eq $unit ? 1.0 : 1e-9}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    estimate_parasitics -global_routing -spef_file $::env(LENGTHS_DIR)/$unit.spef
}

# the estimate's SPEF names nets by their database id
set names [open $::env(LENGTHS_DIR)/nets.txt w]
foreach net [[ord::get_db_block] getNets] {
    puts $names "[$net getId] [$net getName]"
}
close $names
