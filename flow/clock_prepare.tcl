source [file join [file dirname [info script]] geometry.tcl]

proc sink_centre {net skip} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]
}

# lane clock gates at the centre of their own lane's registers
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L" || ![string match "u_sweep.g_lane*" [$inst getName]]} {
        continue
    }
    lassign [sink_centre [[$inst findITerm GCLK] getNet] $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates
}
puts "clock prepare: $gates lane clock gates moved to their lanes"

# The memories' clock gates leave the tree until it is built, each beside its memory's clock pin. The tree
# builder would otherwise give the gated memory clocks a tree of their own, balanced apart from the registers
# that the memories exchange data with.
set clock_net [[$block findBTerm clk] getNet]
set memory_gates 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set memory_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set memory_pin $iterm
        }
    }
    if {$memory_pin eq ""} {
        continue
    }
    lassign [$memory_pin getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] disconnect
    incr memory_gates
}
puts "clock prepare: $memory_gates memory clock gates taken off $clock_net"

# tree root in the middle of the datapath band, between the memory rows
set root_x [expr {round(($core_lx + $core_ux) / 2 * $dbu)}]
set root_y [expr {round(($band_ly + $band_uy) / 2 * $dbu)}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_CELL)] clock_root]
set root_net [odb::dbNet_create $block clock_root_out]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
$root setDoNotTouch 1

detailed_placement
