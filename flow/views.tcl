foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
source [file join [file dirname [info script]] rc.tcl]
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

switch $::env(VIEW) {
    liberty {
        write_timing_model -library_name torun_pbe_$::env(VIEW_CORNER) $::env(VIEW_OUTPUT)
    }
    constraints {
        write_sdc $::env(VIEW_OUTPUT)
    }
    abstract {
        # The keep-out's routing obstructions only steer the block's own router. The chip routes to its
        # monitor there, so they are taken out and the abstract leaves M1 to M7 free over the keep-out.
        set block [ord::get_db_block]
        foreach obstruction [$block getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
        write_abstract_lef $::env(VIEW_OUTPUT)
    }
}
