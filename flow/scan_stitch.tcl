set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_chain [expr {$chain_count - 1}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order: up the west half of a group and down the east half, so that both ends stay at the south
# edge where the scan ports are.
proc loop_order {insts} {
    set points [lmap inst $insts { list $inst {*}[centre $inst] }]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    lmap point [concat $west $east] { lindex $point 0 }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $output
    return $output
}

# registers by clock; every scan register must have one, and names are compared without escapes
set registers {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}
set port_registers {}
foreach cell [all_registers -cells -clock [get_clocks cfg_clk]] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $registers $name]} {
        lappend port_registers [dict get $registers $name]
        dict unset registers $name
    }
}
set core_registers {}
foreach cell [all_registers -cells -clock [get_clocks clk]] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $registers $name]} {
        lappend core_registers [dict get $registers $name]
        dict unset registers $name
    }
}
if {[dict size $registers] > 0} {
    error "scan stitch: [dict size $registers] scan registers on neither clock, such as [lindex [dict keys $registers] 0]"
}

# the cfg_clk registers form the last chain; the clk registers fill the others in strips from west to east
set chains [dict create $port_chain [loop_order $port_registers]]
set by_x [lsort -integer -index 1 [lmap inst $core_registers { list $inst {*}[centre $inst] }]]
set core_chains $port_chain
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    dict set chains $chain [loop_order [lmap point [lrange $by_x $first $last] { lindex $point 0 }]]
}

# A synchronizer's first stage may feed nothing but its second stage, so the second stage follows it in
# the chain, and no chain ends on a first stage.
set stage_two {}
dict for {chain insts} $chains {
    foreach inst $insts {
        if {[string match "*stage2_q*" [$inst getName]]} {
            dict set stage_two [$inst getName] $chain
        }
    }
}
dict for {chain insts} $chains {
    foreach inst $insts {
        set partner [string map {stage1_q stage2_q} [$inst getName]]
        if {[$inst getName] ne $partner && [dict exists $stage_two $partner]} {
            set owner [dict get $stage_two $partner]
            set second [$block findInst $partner]
            dict set chains $owner [lsearch -all -inline -not -exact [dict get $chains $owner] $second]
            set insts [dict get $chains $chain]
            set at [lsearch -exact $insts $inst]
            dict set chains $chain [linsert $insts [expr {$at + 1}] $second]
            dict set stage_two $partner $chain
        }
    }
}

# stitch: scan_in, SI to QN along the chain, scan_out, with a buffer at each port
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain insts} [lsort -stride 2 -integer -index 0 $chains] {
    set first [lindex $insts 0]
    set last [lindex $insts end]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    lassign [$first getLocation] x y
    [$first findITerm SI] connect [add_buffer $buffer_master scan_in_buffer_$chain $in_net $x $y]

    set previous $first
    foreach inst [lrange $insts 1 end] {
        [$inst findITerm SI] connect [output_net $previous QN]
        set previous $inst
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    lassign [$last getLocation] x y
    $out_port connect [add_buffer $buffer_master scan_out_buffer_$chain [output_net $last QN] $x $y]

    set clock [expr {$chain == $port_chain ? "cfg_clk" : "clk"}]
    puts $record "$chain $clock [llength $insts] [$first getName] [$last getName]"
}
close $record

# scan_en tree: leaf buffers for 24 enables each, then levels of 24 until one root remains at the port.
# Timing repair sees scan_en as a constant and would take the tree apart, so it is kept from touching it.
proc cluster {iterms size} {
    set points [lmap iterm $iterms { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
    set columns [expr {max(1, int(ceil(sqrt([llength $points] / double($size)))))}]
    set points [lsort -real -index 1 $points]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $points] / $columns}]
        set last [expr {($column + 1) * [llength $points] / $columns - 1}]
        set strip [lsort -real -index 2 [lrange $points $first $last]]
        for {set start 0} {$start < [llength $strip]} {incr start $size} {
            lappend groups [lrange $strip $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

# every scan enable, wherever the port buffering of global placement left it; a memory clock gate's test
# enable is tied low, so that its memory stops in shift, and stays so
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {$net ne $enable_net} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
                    dict set old_buffers [[$driver getInst] getName] [$driver getInst]
                }
            }
        }
        lappend sinks $iterm
    }
}

set level 0
set tree {}
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
while {[llength $sinks] > 1} {
    set drivers {}
    set index 0
    foreach group [cluster $sinks 24] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group])}]
        set name scan_en_buffer_${level}_$index
        set buffer [odb::dbInst_create $block $tree_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        lappend tree $buffer $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend drivers [$buffer findITerm A]
        incr index
    }
    set sinks $drivers
    incr level
}
foreach object $tree {
    $object setDoNotTouch 1
}
global_connect

# the port buffer that fed the enables before is left without loads
dict for {name inst} $old_buffers {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
puts "scan stitch: $chain_count chains, [llength [get_cells -filter "ref_name =~ SDFH*" *]] scan registers, scan_en tree of $level levels"
