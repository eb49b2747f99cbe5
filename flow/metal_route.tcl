# The changed nets routed alone, on the layers that the change opens. Every other signal net becomes a
# supply-like net whose wires near the change are kept as fixed shapes, so that the router can neither
# move them nor route them again. This session reads the DEF, because the conversion fails on a database
# read from its own file.
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHANGE_DEF)
set block [ord::get_db_block]
set bottom $::env(CHANGE_BOTTOM_LAYER)
set top $::env(CHANGE_TOP_LAYER)

set handle [open $::env(CHANGE_NETS)]
set changed {}
foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed $name 1
}
close $handle

# the area of the change, its pins with a margin
set margin [expr {int($::env(CHANGE_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]
puts "metal route: area [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] um"

# other nets: their shapes in the area as fixed special wires
set kept 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire ""
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} {
                continue
            }
            if {$swire eq ""} {
                set swire [odb::dbSWire_create $net ROUTED]
                incr kept
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "metal route: $kept nets kept as $shapes fixed shapes"

set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(CHANGE_DRC) \
    -droute_end_iter 30 -verbose 1
write_def $::env(CHANGE_ROUTED_DEF)
