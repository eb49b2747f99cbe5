# spare cells joined to the logic, as the connection table gives, on the routed database
read_db $::env(CHANGE_START)
set block [ord::get_db_block]

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal change: no instance $name"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# nets whose pins change lose their wires, and new nets are created
set touched {}
set created {}
set rows 0
set table [open $::env(CHANGE_CONNECTIONS)]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] inst_name pin_name net_name
    set inst [find_instance $block $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal change: no pin $pin_name on $inst_name"
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
        if {![string match "eco_*" $net_name]} {
            error "metal change: no net $net_name, and only eco_* nets are new"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    # the spares are dont_touch, and stay so once joined
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} {
            error "metal change: $inst_name/$pin_name is already on $net_name"
        }
        if {[$old isSpecial]} {
            error "metal change: $inst_name/$pin_name is on the supply net [$old getName]"
        }
        dict set touched [$old getName] 1
        set old_locked [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_locked
    }
    set net_locked [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_locked
    $inst setDoNotTouch $locked
    dict set touched [$net getName] 1
    incr rows
}
close $table
puts "metal change: $rows connections, [llength $created] new nets, [dict size $touched] nets touched"

# the touched nets are routed again on their own
set list [open $::env(CHANGE_NETS) w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set pins [llength [$net getITerms]]
    puts "metal change: net $name has $pins pins"
    if {$pins < 2} {
        error "metal change: net $name is left with $pins pins"
    }
    puts $list $name
}
close $list

write_def $::env(CHANGE_DEF)
if {[info exists ::env(CHANGE_CONNECTED_ODB)]} {
    write_db $::env(CHANGE_CONNECTED_ODB)
}
