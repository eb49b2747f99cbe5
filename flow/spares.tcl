# cell mix of one cluster: kind, master, count
set spare_mix {
    flop   SDFHx1_ASAP7_75t_L   2
    nand   NAND2x1_ASAP7_75t_L  3
    nor    NOR2x1_ASAP7_75t_L   3
    inv    INVx1_ASAP7_75t_L    3
    buf    BUFx2_ASAP7_75t_L    2
    xor    XOR2x1_ASAP7_75t_L   1
    and    AND2x2_ASAP7_75t_L   1
    or     OR2x2_ASAP7_75t_L    1
    ao21   AO21x1_ASAP7_75t_L   1
    oa21   OA21x2_ASAP7_75t_L   1
    aoi21  AOI21x1_ASAP7_75t_L  1
    oai21  OAI21x1_ASAP7_75t_L  1
    aoi22  AOI22x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
}
set block_rows 4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
foreach {kind name count} $spare_mix {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
}

# the flops clock on clk and shift on scan_en like every other register
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: clk or scan_en has no net"
}

# rows by y, and the spans that taps, macros and blockages already take in each
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        for {set y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# first free x at or after start in the row at y, where a cell of the width fits in one row segment
proc free_spot {y start width limit} {
    upvar rows rows taken taken site_width site_width
    set x $start
    while {$x <= $limit} {
        set inside 0
        foreach segment [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
            lassign $segment low high
            if {$x >= $low && $x + $width <= $high} {
                set inside 1
            }
        }
        set blocker ""
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set blocker [lindex $span 1]
                }
            }
        }
        if {$inside && $blocker eq ""} {
            return $x
        }
        incr x $site_width
        if {$blocker ne "" && $blocker > $x} {
            set x $blocker
        }
    }
    return -1
}

set sites_file [file join [file dirname [info script]] spare_sites.tsv]
set handle [open $sites_file]
set sites {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "cluster*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 4 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        error "spares: unparsed line in [file tail $sites_file]: $line"
    }
    lappend sites $fields
}
close $handle
if {![llength $sites]} {
    error "spares: no clusters in [file tail $sites_file]"
}

set total 0
foreach site $sites {
    lassign $site cluster x_um y_um unit

    # Every input is tied low, but for the flops' clock and scan pins. SI stays open until the chains are
    # stitched after global placement, which takes the spare flops in by location like any register.
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie0]
    [$tie findITerm $tie_pin] connect $tie_net
    set cells [list [list $tie [$tie_master getWidth] tie]]
    foreach {kind name count} $spare_mix {
        set master [$db findMaster $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_$kind$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $enable_net }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells [list $inst [$master getWidth] $kind]
        }
    }
    set cells [lsort -integer -decreasing -index 1 $cells]

    # a block of rows around the site, each row filled from the same west edge
    set width 0
    foreach cell $cells {
        incr width [lindex $cell 1]
    }
    set width [expr {$width / $block_rows}]
    set centre_x [expr {round($x_um * $dbu)}]
    set centre_row [expr {$row_origin + round(($y_um * $dbu - $row_origin) / double($row_height)) * $row_height}]
    set west [expr {$centre_x - $width / 2}]
    set west [expr {$west - ($west - [lindex [lindex [dict get $rows $centre_row] 0] 0]) % $site_width}]
    set limit [expr {$west + 20 * $dbu}]
    set cursors {}
    for {set row 0} {$row < $block_rows} {incr row} {
        dict set cursors [expr {$centre_row + ($row - $block_rows / 2 + 1) * $row_height}] $west
    }
    foreach cell $cells {
        lassign $cell inst cell_width
        set best ""
        dict for {y cursor} $cursors {
            set x [free_spot $y $cursor $cell_width $limit]
            if {$x >= 0 && ($best eq "" || $x < [lindex $best 1])} {
                set best [list $y $x]
            }
        }
        if {$best eq ""} {
            error "spares: no room for [$inst getName] near ($x_um, $y_um)"
        }
        lassign $best y x
        foreach segment [dict get $rows $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                $inst setOrient [lindex $segment 2]
            }
        }
        $inst setLocation $x $y
        # FIRM is the database's name for DEF's FIXED
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $cell_width}]]
        dict set cursors $y [expr {$x + $cell_width}]
        incr total
    }

    # Repair must never buffer the tie net or swap the gates, so both are untouchable. The flops stay free,
    # because the clock tree builder skips a dont_touch register and would leave it unclocked.
    $tie_net setDoNotTouch 1
    foreach cell $cells {
        if {[lindex $cell 2] ne "flop"} {
            [lindex $cell 0] setDoNotTouch 1
        }
    }
}
global_connect
puts "spares: $total cells in [llength $sites] clusters from [file tail $sites_file]"
