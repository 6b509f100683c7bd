# CLOCK SINKS ON BRANCH NETS
# The tree builder leaves a few registers on nets that also drive its buffers, and its long-wire repair then puts a
# buffer in front of such a net: the third route's worst clock slew (132 ps at TT against 60) was a register on
# one. Each register on a net that drives clock buffers moves to the nearest leaf net below that net, reached
# through buffers only, so that it keeps its clock gate and its polarity.
proc is_register {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match SDFH* $name] || [string match DFF* $name]}]
}
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        # Dummy loads that balance a leaf are buffers too, with no output net.
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads $inst
        }
    }
    return $loads
}
proc leaf_nets_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers [buffer_loads $current]
        if {![llength $buffers]} {
            lappend leaves $current
            continue
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $leaves
}
proc nearest_leaf {inst leaves} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [buffer_loads $net]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} continue
    set leaves [leaf_nets_below $net]
    foreach iterm $registers {
        lassign [nearest_leaf [$iterm getInst] $leaves] leaf distance
        if {$leaf eq ""} {
            error "post_cts: no leaf below [$net getName] for [[$iterm getInst] getName]"
        }
        $iterm disconnect
        $iterm connect $leaf
        puts "[[$iterm getInst] getName] moved from [$net getName] to [$leaf getName] ([expr {$distance / 1000.0}] um)"
        incr moved
    }
}
puts "clock sinks moved off branch nets: $moved"

# LEAF BUFFERS AT THEIR SINKS
# The tree builder leaves some leaf buffers where their branch splits, beside the clock gate, so that the leaf
# net runs up to 64 um to its registers. The fifth route's only clock-slew miss (63.5 ps at TT against 60) was
# such a leaf: twelve registers within 10 x 10 um, 56 um from their buffer. Leaf clusters span at most the
# clock tree section's 25 um, so a leaf buffer with a register more than 30 um away stands outside its
# cluster. It moves to the centroid of its sinks, and the long wire then lies before it, where it loads one
# buffer input in place of the registers. On the fifth route's tree stage this moved 73 of 1,314 leaf buffers,
# and the worst estimated register clock slew at TT fell from 59.8 to 51.0 ps.
set micron [$block getDbUnitsPerMicron]
set leaf_limit [expr {30 * $micron}]
set leaves_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $inst
            if {[is_register $inst]} {
                incr registers
            }
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set farthest 0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest <= $leaf_limit} continue
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    $driver setLocation $x $y
    puts [format "leaf buffer %s of %s moved %.1f um to its %d sinks (farthest was %.1f um)" [$driver getName] \
        [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}] [llength $sinks] \
        [expr {$farthest / double($micron)}]]
    incr leaves_moved
}
puts "leaf buffers moved to their sinks: $leaves_moved"
detailed_placement

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net two levels above the leaf of its
# nearest ungated flop. The 25 fF clock pin then loads no flop leaf, and the SRAM clock comes a little ahead of the
# flops, which its input hold and its read paths both want (its inputs had over 700 ps of setup slack). The tree is
# walked down from its root through buffers only, so that a branch behind a clock gate is never taken.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    set ungated [dict create]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set ungated [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }

    set pin_box [$pin getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set source $root
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || ![dict exists $ungated [$leaf getName]]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set source $leaf
            set best_distance $distance
        }
    }
    for {set level 0} {$level < 2} {incr level} {
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
                if {$parent ne "NULL" && [dict exists $ungated [$parent getName]]} {
                    set source $parent
                }
                break
            }
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set macro_box [[$pin getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        $buffer setLocation [expr {[$macro_box xMin] - [$buffer_master getWidth] - 2700}] $y
    } else {
        $buffer setLocation [expr {[$macro_box xMax] + 2700}] $y
    }
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "clknet_sram_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    puts "[[$pin getInst] getName] clocked by clkbuf_sram_$index from [$source getName]"
    incr index
}

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/hold_class.tcl
hold_class_exclude
repair_timing_helper
hold_class_repair
detailed_placement
check_placement -verbose
global_connect
