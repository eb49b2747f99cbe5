read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and pins, without supply nets and rows
set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
