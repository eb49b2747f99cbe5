set block [ord::get_db_block]

# Chains were stitched by place before the tree existed, so most links joined registers of different leaf
# buffers, and the skew between leaves made a quarter of them miss hold in shift. Each chain keeps its
# registers, its first and its last, and takes the rest leaf by leaf: links inside a leaf share its clock.

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the register whose scan input the output reaches, through the buffers and inverter pairs that repair may
# have put on it
proc next_in_chain {net {inverted 0} {depth 0}} {
    if {$net eq "NULL" || $depth > 24} {
        return ""
    }
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![string match "BUF*" $master] && ![string match "INV*" $master]} {
            continue
        }
        set flip [expr {[string match "INV*" $master] ? !$inverted : $inverted}]
        set found [next_in_chain [[[$iterm getInst] findITerm Y] getNet] $flip [expr {$depth + 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# nearest first, from a place, over items of the form {place payload}
proc nearest_path {items start} {
    set path {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_gap 1e30
        for {set index 0} {$index < [llength $items]} {incr index} {
            set distance [gap $here [lindex $items $index 0]]
            if {$distance < $best_gap} {
                set best_gap $distance
                set best $index
            }
        }
        set item [lindex $items $best]
        lappend path [lindex $item 1]
        set here [lindex $item 0]
        set items [lreplace $items $best $best]
    }
    return $path
}

set moved_links 0
set leaf_links_before 0
set leaf_links_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set first [next_in_chain [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]]
    if {$first eq ""} {
        error "scan reorder: no register behind scan_in_buffer_$chain"
    }
    set registers [list $first]
    while {[set next [next_in_chain [[[lindex $registers end] findITerm QN] getNet]]] ne ""} {
        lappend registers $next
    }
    set last [lindex $registers end]
    set count [llength $registers]

    # units: a synchronizer's second stage stays right behind its first, at the chain's ends too
    set head [list $first]
    set tail [list $last]
    set middle [lrange $registers 1 end-1]
    if {[string map {stage1_q stage2_q} [$first getName]] eq [[lindex $middle 0] getName]} {
        lappend head [lindex $middle 0]
        set middle [lrange $middle 1 end]
    }
    if {[string map {stage2_q stage1_q} [$last getName]] eq [[lindex $middle end] getName]} {
        set tail [list [lindex $middle end] $last]
        set middle [lrange $middle 0 end-1]
    }
    set units {}
    for {set index 0} {$index < [llength $middle]} {incr index} {
        set inst [lindex $middle $index]
        set unit [list $inst]
        set partner [string map {stage1_q stage2_q} [$inst getName]]
        if {$partner ne [$inst getName] && [lindex $middle [expr {$index + 1}]] ne "" &&
            [[lindex $middle [expr {$index + 1}]] getName] eq $partner} {
            lappend unit [lindex $middle [expr {$index + 1}]]
            incr index
        }
        lappend units $unit
    }

    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [place_of [lindex $unit 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set n [llength $members]
        lappend groups [list [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] $members]
    }

    set order $head
    set here [place_of [lindex $head end]]
    foreach members [nearest_path $groups $here] {
        set items [lmap unit $members { list [place_of [lindex $unit 0]] $unit }]
        foreach unit [nearest_path $items $here] {
            lappend order {*}$unit
            set here [place_of [lindex $unit end]]
        }
    }
    lappend order {*}$tail
    if {[llength $order] != $count} {
        error "scan reorder: chain $chain has [llength $order] registers after, $count before"
    }

    set leaf_before [lmap inst $registers { [$inst findITerm CLK] getNet }]
    set leaf_after [lmap inst $order { [$inst findITerm CLK] getNet }]
    for {set index 1} {$index < $count} {incr index} {
        if {[lindex $leaf_before $index] eq [lindex $leaf_before [expr {$index - 1}]]} {
            incr leaf_links_before
        }
        if {[lindex $leaf_after $index] eq [lindex $leaf_after [expr {$index - 1}]]} {
            incr leaf_links_after
        }
    }
    for {set index 1} {$index < $count} {incr index} {
        set inst [lindex $order $index]
        set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $source} {
            $pin disconnect
            $pin connect $source
            incr moved_links
        }
    }
}
puts "scan reorder: $moved_links links changed, links within one leaf $leaf_links_before before and $leaf_links_after after"
