# Every DFFHQN becomes the SDFH of the same drive and flavour, under the same name. Both have only QN, so
# the function is unchanged. The cell is made anew because the database swaps only masters with the same
# pins. SE joins scan_en at once, so that functional timing sees the mux held by case analysis, and SI stays
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan swap: no scan twin for $master"
        }
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[string match "DFF*" $master]} {
        incr kept
    }
}
puts "scan swap: $swapped registers swapped, $kept without a scan twin kept"

# constraints on the replaced registers went with them, so the mode's constraints are read again
read_sdc $::env(PROJECT_SDC)
