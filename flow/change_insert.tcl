define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHANGE_START)
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_PATCH)

# the release's clock arrivals, on its own extraction, before anything changes
read_spef -corner slow $::env(CHANGE_SPEF)
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "change: no arrival of $clock at [get_full_name $pin]"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    centre [$iterm getInst]
}

# instances of the release by their plain names
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [plain [$inst getName]] $inst
}

proc find_inst {name} {
    if {![dict exists $::start_insts $name]} {
        error "change: no instance $name in the routed release"
    }
    dict get $::start_insts $name
}

proc matching_insts {pattern} {
    set found {}
    dict for {name inst} $::start_insts {
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {$found eq {}} {
        error "change: no instance matches $pattern"
    }
    return $found
}

# connection table, with buses such as name[11:2] written out bit by bit
proc expand {text} {
    if {[regexp {^(.*)\[(\d+):(\d+)\](.*)$} $text -> head high low tail]} {
        set bits {}
        for {set bit $high} {$bit >= $low} {incr bit -1} {
            lappend bits "$head\[$bit\]$tail"
        }
        return $bits
    }
    list $text
}

set connections {}
set table [open $::env(CHANGE_CONNECTIONS)]
foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] port kind instance pin
    set ports [expand $port]
    set instances [expand $instance]
    if {[llength $instances] == 1} {
        set instances [lrepeat [llength $ports] $instance]
    }
    if {[llength $ports] != [llength $instances]} {
        error "change: $port and $instance differ in width"
    }
    foreach bit $ports target $instances {
        dict set connections $bit [list $kind $target $pin]
    }
}
close $table
dict for {port direction} $patch_ports {
    if {![dict exists $connections $port]} {
        error "change: the connection table leaves out the patch port $port"
    }
}

# the patch goes next to the registers that it joins
set group [lindex [dict get $connections clk] 1]
set site_x 0
set site_y 0
set group_insts [matching_insts $group]
foreach inst $group_insts {
    lassign [centre $inst] x y
    set site_x [expr {$site_x + $x}]
    set site_y [expr {$site_y + $y}]
}
set site [list [expr {$site_x / [llength $group_insts]}] [expr {$site_y / [llength $group_insts]}]]
puts [format "change: patch site at %.2f %.2f um" {*}[lmap value $site { expr {$value / double($dbu)} }]]

# A signal of the release may reach the patch's site through buffers and inverters that repair and the
# fanout limit added. Each net of that tree with the wanted polarity carries it, and the nearest is taken.
proc tree_net {net} {
    set best $net
    set best_gap [net_gap $net]
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {$queue ne {}} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {![regexp {^(BUF|HB|INV)} $name]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
                continue
            }
            dict set seen [$next getName] 1
            set flip [expr {[string match "INV*" $name] ? !$inverted : $inverted}]
            lappend queue [list $next $flip]
            if {!$flip} {
                set gap [net_gap $next]
                if {$gap < $best_gap} {
                    set best $next
                    set best_gap $gap
                }
            }
        }
    }
    return $best
}

proc net_gap {net} {
    set gap 1e12
    foreach iterm [$net getITerms] {
        set gap [expr {min($gap, [distance [pin_point $iterm] $::site])}]
    }
    return $gap
}

proc source_net {kind target pin} {
    switch $kind {
        driver {
            set net [[[find_inst $target] findITerm $pin] getNet]
        }
        port {
            set net [[$::block findBTerm $target] getNet]
        }
        default {
            error "change: $kind is not a source"
        }
    }
    if {$net eq "NULL"} {
        error "change: $target $pin drives no net"
    }
    tree_net $net
}

# incremental global route from here: every net that changes is routed again at the end
global_route -start_incremental
remove_fillers

# patch cells, the registers as scan flops of the block's kind
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set new_registers {}
set nets {}
set touched {}
proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block $name]
    }
    dict get $::nets $name
}

foreach cell $patch_cells {
    lassign $cell name master_name pins
    if {[string match "DFFHQN*" $master_name]} {
        set master $scan_master
    } else {
        set master [$db findMaster $master_name]
    }
    if {$master eq "NULL"} {
        error "change: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    if {$inst eq "NULL"} {
        error "change: $name could not be made, is it in the release already?"
    }
    lappend new_insts $inst
    if {$master eq $scan_master} {
        lappend new_registers $inst
    }
    foreach {pin net_name} $pins {
        if {[string match "port:*" $net_name]} {
            set port [string range $net_name 5 end]
            lassign [dict get $connections $port] kind target target_pin
            if {$kind eq "clock"} {
                continue
            } elseif {$kind eq "or_into"} {
                set net [patch_net "eco_stall_[string map {[ _ ] {}} $port]"]
            } else {
                set net [source_net $kind $target $target_pin]
                dict set touched [$net getName] $net
            }
        } else {
            set net [patch_net $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "change: [llength $new_insts] patch cells, [llength $new_registers] of them registers"

# outputs ORed into the input of the release's registers
set or_master [$db findMaster OR2x2_ASAP7_75t_L]
set joined 0
dict for {port connection} $connections {
    lassign $connection kind target pin
    if {$kind ne "or_into"} {
        continue
    }
    set iterm [[find_inst $target] findITerm $pin]
    set old [$iterm getNet]
    set suffix [string map {[ _ ] {}} $port]
    set gate [odb::dbInst_create $block $or_master "eco_stall_or_$suffix"]
    lappend new_insts $gate
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect [patch_net "eco_stall_$suffix"]
    set out [patch_net "eco_stall_or_${suffix}_y"]
    [$gate findITerm Y] connect $out
    $iterm disconnect
    $iterm connect $out
    dict set touched [$old getName] $old
    incr joined
}
puts "change: $joined outputs ORed into the release's registers"

# First places: each new cell at the mean of the pins that it joins, repeated so that chains of new
# cells settle between their fixed ends. Clock, scan and supply pins do not pull.
set new_set {}
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
    lassign $site x y
    $inst setLocation $x $y
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [centre [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        }
    }
}
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}

# Scan enable from the nearest scan flop of the release whose enable net has room: the enable tree's
# nets drive at most 32 registers each.
set enable_limit 32
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan_master && ![dict exists $new_set [$inst getName]]} {
        lappend scan_flops $inst
    }
}
proc nearest {insts point} {
    set best ""
    set best_gap 1e12
    foreach inst $insts {
        set gap [distance [centre $inst] $point]
        if {$gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}
proc by_distance {insts point} {
    lmap item [lsort -integer -index 1 [lmap inst $insts { list $inst [distance [centre $inst] $point] }]] {
        lindex $item 0
    }
}
foreach inst $new_registers {
    set enable ""
    foreach near [by_distance $scan_flops [centre $inst]] {
        set candidate [[$near findITerm SE] getNet]
        if {[llength [$candidate getITerms]] - 1 < $enable_limit} {
            set enable $candidate
            break
        }
    }
    if {$enable eq ""} {
        error "change: no scan enable net with room for [$inst getName]"
    }
    set held_net [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$inst findITerm SE] connect $enable
    $enable setDoNotTouch $held_net
    dict set touched [$enable getName] $enable
}

# only the new cells move into free sites; the release's cells stay where they are
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# Clock: the release's leaves of the register file are full, and a new leaf under one of their parents
# delays every leaf of that parent, by 1.3 ps a leaf even beside its siblings in a trial, which the parents
# whose leaves arrive early can take once or twice at most. So the new registers get a parent of their own
# on the branch that drives the register file's parents, a copy of the parent of the earliest leaves in
# its place, and leaf buffers beside that parent's leaves nearest each group of registers: the copy then
# arrives as that parent's leaves do, a little earlier for its lighter load and a little later for the
# longer wires to its registers.
set leaf_nets {}
foreach inst $group_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    dict set leaf_nets [$net getName] $net
}
set loads {}
set leaves {}
set parents {}
dict for {name net} $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    set sinks [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { $iterm getInst }] $driver]
    lappend loads [llength $sinks]
    lappend leaves $driver
    set parent [[$driver findITerm A] getNet]
    foreach sink $sinks {
        dict lappend parents [$parent getName] [clock_arrival [get_pins "[plain [$sink getName]]/CLK"] clk slow]
    }
}
set loads [lsort -integer $loads]
set leaf_limit [lindex $loads [expr {[llength $loads] / 2}]]
puts "change: [dict size $leaf_nets] register file leaves of [lindex $loads 0] to [lindex $loads end] registers, new leaves of up to $leaf_limit"
set order {}
dict for {name arrivals} $parents {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend order [list $name $mean]
    puts [format "change: parent %s, register file arrival %.1f to %.1f ps at the slow corner" $name \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set order [lmap item [lsort -real -index 1 $order] { lindex $item 0 }]

# the new registers in bands from south to north, as many as the leaf size needs and of equal size
set by_y [lsort -integer -index 2 [lmap inst $new_registers { list $inst {*}[centre $inst] }]]
set count [expr {int(ceil(double([llength $by_y]) / $leaf_limit))}]
set groups {}
for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * [llength $by_y] / $count}]
    set to [expr {($index + 1) * [llength $by_y] / $count - 1}]
    lappend groups [lmap point [lrange $by_y $from $to] { lindex $point 0 }]
}

proc mean_point {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set model_parent [[$block findNet [lindex $order 0]] getFirstOutput]
set model_parent [$model_parent getInst]
set trunk [[$model_parent findITerm A] getNet]
set siblings {}
foreach iterm [[[$model_parent findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend siblings [$iterm getInst]
    }
}

proc clock_buffer {master name input point model_net} {
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType CLOCK
    set rule [$model_net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    [$buffer findITerm Y] connect $net
    lappend ::new_insts $buffer
    dict set ::new_set [$buffer getName] 1
    return $net
}

dict set touched [$trunk getName] $trunk
set branch [clock_buffer [$model_parent getMaster] eco_stall_clock_branch $trunk [$model_parent getLocation] \
    [[$model_parent findITerm Y] getNet]]
puts "change: parent eco_stall_clock_branch ([[$model_parent getMaster] getName]) under [$trunk getName], beside [$model_parent getName]"

set leaf_index 0
foreach members $groups {
    set sibling [nearest $siblings [mean_point $members]]
    set siblings [lsearch -all -inline -not -exact $siblings $sibling]
    set leaf_net [clock_buffer [$sibling getMaster] "eco_stall_clock_leaf_$leaf_index" $branch [$sibling getLocation] \
        [[$sibling findITerm Y] getNet]]
    foreach inst $members {
        [$inst findITerm CLK] connect $leaf_net
    }
    puts "change: leaf eco_stall_clock_leaf_$leaf_index ([[$sibling getMaster] getName]) beside [$sibling getName] for [llength $members] registers"
    incr leaf_index
}

# the leaf buffers into free sites as well
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Scan: the chains of the release traced from their ports, and the new registers put into the clk chain
# that passes nearest, after the nearest register that is not a synchronizer's first stage.
proc chain_successor {net} {
    set queue [list [list $net ""]]
    set seen {}
    while {$queue ne {}} {
        set queue [lassign $queue item]
        lassign $item current first
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]] && $first ne ""} {
                return $first
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                lappend queue [list $output [expr {$first eq "" ? $iterm : $first}]]
            }
        }
    }
    return ""
}

proc trace_chain {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set members {}
    set guard 0
    while {[incr guard] < 100000} {
        set next [chain_successor $net]
        if {$next eq ""} {
            error "change: chain $chain breaks at net [$net getName]"
        }
        set inst [$next getInst]
        if {[[$next getMTerm] getName] ne "SI"} {
            return $members
        }
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "change: chain $chain does not end"
}

set chain_clocks {}
set record [open $::env(CHANGE_CHAINS)]
foreach line [split [read $record] "\n"] {
    if {[llength $line] >= 2} {
        dict set chain_clocks [lindex $line 0] [lindex $line 1]
    }
}
close $record

set candidates {}
dict for {chain clock} $chain_clocks {
    if {$clock ne "clk"} {
        continue
    }
    foreach inst [trace_chain $chain] {
        if {![string match "*stage1_q*" [$inst getName]]} {
            lappend candidates $inst
        }
    }
}
set sum_x 0
set sum_y 0
foreach inst $new_registers {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set registers_point [list [expr {$sum_x / [llength $new_registers]}] [expr {$sum_y / [llength $new_registers]}]]
set after [nearest $candidates $registers_point]
set after_net [[$after findITerm QN] getNet]
set successor [chain_successor $after_net]
set feed [$successor getNet]

# new registers in a path from the nearest to the one after, each to the nearest left
set order {}
set left $new_registers
set point [centre $after]
while {$left ne {}} {
    set next [nearest $left $point]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set point [centre $next]
}
set net $feed
foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
}
$successor disconnect
$successor connect $net
dict set touched [$feed getName] $feed
puts "change: [llength $order] registers stitched after [plain [$after getName]]"

# chain order and lengths of the changed block
set lengths [open $::env(CHANGE_REPORT_DIR)/scan_chains.txt w]
set orders [open $::env(CHANGE_REPORT_DIR)/scan_order.txt w]
dict for {chain clock} $chain_clocks {
    set members [trace_chain $chain]
    puts $lengths "$chain $clock [llength $members] [plain [[lindex $members 0] getName]] [plain [[lindex $members end] getName]]"
    set position 0
    foreach inst $members {
        puts $orders "$chain $position [plain [$inst getName]]"
        incr position
    }
}
close $lengths
close $orders

write_db $::env(RESULTS_DIR)/7_1_insert.odb

# Wires: every net with a new or changed pin loses its wires and is routed again; the rows are filled.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "change: [dict size $touched] nets to route, $rerouted of them with wires taken off"
set list [open $::env(CHANGE_REPORT_DIR)/nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list

global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
