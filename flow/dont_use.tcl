# the floorplan's timing repair runs before any step of the stock flow bars the kit's don't-use cells
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] limits.tcl]
