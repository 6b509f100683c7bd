# PORT REGISTERS NEAR THE MEAN
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival of all of them,
# at every corner. On the eleventh route's tree stage the LLR FIFO's pointers and the ingest's control registers,
# on free leaves near the pins, lay 33 to 58 ps after that mean at the slow corner. Their leaf buffers sat up to
# 137 um from the branch buffer that drives them, with 150 ps of slew at their inputs, and a BUFx16f in place of
# that BUFx8 made such a leaf 23 ps earlier. So the branch buffer and then the leaf buffer of each late leaf are
# upsized while that helps, and a free port register still more than PORT_REGISTER_WINDOW ps from the mean moves
# to the nearest free leaf within PORT_REGISTER_LEAF_WINDOW ps of it, at most PORT_REGISTER_LEAF_REACH um away.
# The registers keep their places.
proc free_leaves {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "port_leaves: no clock port $clock"
    }
    set leaves [dict create]
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match DFF* $master] || [string match SDFH* $master]} {
                incr registers
            }
        }
        if {$registers} {
            dict set leaves [$net getName] $net
        }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc move_port_registers {registers clock window leaf_window reach} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set mean [port_register_mean $registers $clock]
    set leaves [free_leaves $clock]
    set near {}
    dict for {name net} $leaves {
        set driver [leaf_driver $net]
        if {$driver eq ""} continue
        set pin [get_pins -of_objects [sta::find_instance [$driver getName]] -filter "direction == output"]
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $mean) <= $leaf_window} {
            lappend near [list $net $driver]
        }
    }
    set moved 0
    set kept 0
    dict for {name entry} $registers {
        lassign $entry register_clock arrival inst
        if {$register_clock ne $clock || abs($arrival - $mean) <= $window} continue
        set clock_pin [$inst findITerm CLK]
        set current [$clock_pin getNet]
        if {![dict exists $leaves [$current getName]]} {
            puts [format "port_leaves: %s at %+.1f ps is on a gated branch and stays" $name [expr {$arrival - $mean}]]
            incr kept
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance [expr {$reach * $micron}]
        foreach candidate $near {
            lassign $candidate net driver
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance <= $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "port_leaves: %s at %+.1f ps has no leaf near the mean within %d um and stays" $name \
                [expr {$arrival - $mean}] $reach]
            incr kept
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "port_leaves: %s at %+.1f ps moved from %s to %s, %.1f um away" $name [expr {$arrival - $mean}] \
            [$current getName] [$best getName] [expr {$best_distance / double($micron)}]]
        incr moved
    }
    puts [format "port_leaves: %s mean %.1f ps, %d port registers moved to leaves near it, %d kept" $clock $mean \
        $moved $kept]
}

proc leaf_input_driver {leaf_buffer} {
    set net [[$leaf_buffer findITerm A] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [leaf_driver $net]
}

proc late_on_leaf {registers clock leaf_name mean} {
    set worst -1e9
    dict for {name entry} $registers {
        lassign $entry register_clock arrival inst
        if {$register_clock ne $clock || [[[$inst findITerm CLK] getNet] getName] ne $leaf_name} continue
        set now [get_property [get_pins $name/CLK] arrival_max_rise]
        set worst [expr {max($worst, $now - $mean)}]
    }
    return $worst
}

proc upsize_late_leaves {registers clock window} {
    set mean [port_register_mean $registers $clock]
    set leaves [free_leaves $clock]
    set late [dict create]
    dict for {name entry} $registers {
        lassign $entry register_clock arrival inst
        if {$register_clock ne $clock || $arrival - $mean <= $window} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[dict exists $leaves [$leaf getName]]} {
            dict set late [$leaf getName] $leaf
        }
    }
    set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set kept 0
    dict for {leaf_name leaf} $late {
        set buffer [leaf_driver $leaf]
        foreach cell [list [leaf_input_driver $buffer] $buffer] {
            if {$cell eq ""} continue
            set master [[$cell getMaster] getName]
            set size [lsearch $sizes $master]
            if {$size < 0 || $size == [llength $sizes] - 1} continue
            set before [late_on_leaf $registers $clock $leaf_name $mean]
            replace_cell [$cell getName] [lindex $sizes end]
            estimate_parasitics -placement
            set after [late_on_leaf $registers $clock $leaf_name $mean]
            if {$after < $before - 2.0} {
                puts [format "port_leaves: %s %s to %s, leaf %s %+.1f to %+.1f ps" [$cell getName] $master \
                    [lindex $sizes end] $leaf_name $before $after]
                incr kept
            } else {
                replace_cell [$cell getName] $master
                estimate_parasitics -placement
            }
        }
    }
    puts "port_leaves: $clock [dict size $late] late leaves, $kept buffers upsized"
}

# A leaf still PORT_REGISTER_LEAF_LATE ps late after its buffers were upsized takes its input one or two levels
# higher up its tree, whichever brings its port registers nearest the mean. On the twelfth route's tree stage the
# LLR FIFO's leaf lay 118 um from its branch, behind a repair buffer, and came out 65 ps after the mean.
proc reparent_late_leaves {registers clock window} {
    set mean [port_register_mean $registers $clock]
    set leaves [free_leaves $clock]
    set late [dict create]
    dict for {name entry} $registers {
        lassign $entry register_clock arrival inst
        if {$register_clock ne $clock || $arrival - $mean <= $window} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[dict exists $leaves [$leaf getName]]} {
            dict set late [$leaf getName] $leaf
        }
    }
    set moved 0
    dict for {leaf_name leaf} $late {
        set input [[leaf_driver $leaf] findITerm A]
        set original [$input getNet]
        set best $original
        set start_late [late_on_leaf $registers $clock $leaf_name $mean]
        set best_late $start_late
        set net $original
        for {set level 1} {$level <= 2} {incr level} {
            set driver [leaf_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set now [late_on_leaf $registers $clock $leaf_name $mean]
            if {abs($now) < abs($best_late)} {
                set best $net
                set best_late $now
            }
        }
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
        if {$best ne $original} {
            puts [format "port_leaves: leaf %s takes %s in place of %s, %+.1f to %+.1f ps" $leaf_name [$best getName] \
                [$original getName] $start_late $best_late]
            incr moved
        }
    }
    puts "port_leaves: $clock [dict size $late] late leaves, $moved moved up their tree"
}
