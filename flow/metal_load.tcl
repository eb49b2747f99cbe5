# the changed layout as a database for the flow's last stage
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHANGE_SPLICED_DEF)
write_db $::env(CHANGE_ODB)
