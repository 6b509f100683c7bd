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
# Each SRAM gets a leaf buffer of its own beside its clock pin, so that its 25 fF clock pin loads no flop leaf. Its
# clock leads the registers that write it: the SRAM wants 50 ps of input hold, and when its clock came after
# theirs (the five combiner SRAMs 50 to 73 ps after the free registers at SS on the seventh route's tree stage,
# fed from a net 160 to 220 um away), its inputs took about 1,800 hold buffers. The leaf buffer is therefore
# driven through repeaters from the net on the way from the register tree's root to the leaf of the SRAM's
# nearest free register that lets the SRAM clock lead that leaf by SRAM_CLOCK_LEAD at the slow corner, the
# deepest such net, so that the SRAM shares as much of the tree with the registers as it can. The read data
# leave the SRAM 218 ps after its clock (typical-only view), so an early clock costs its read paths no hold.
# The tree is walked down from its root through buffers only, so that a branch behind a clock gate is never
# taken.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spacing [expr {$::env(SRAM_CLOCK_REPEATER_SPACING) * $micron}]
proc sram_clock_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "post_cts: the clock net [$net getName] has no driving cell"
}
proc sram_clock_driver_location {net} {
    return [[[sram_clock_driver_pin $net] getInst] getLocation]
}
# Latest arrival at the driver's output, in ps, with the tree's clocks propagated
proc sram_clock_driver_arrival {net} {
    set inst [sta::find_instance [[[sram_clock_driver_pin $net] getInst] getName]]
    return [get_property [get_pins -of_objects $inst -filter "direction == output"] arrival_max_rise]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
    # The nets from that leaf up to the register tree's root, root first.
    set path [list $source]
    while {1} {
        set parent ""
        foreach iterm [[lindex $path 0] getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $ungated [[$input getNet] getName]]} {
                    set parent [$input getNet]
                }
                break
            }
        }
        if {$parent eq ""} break
        set path [linsert $path 0 $parent]
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set macro_box [[$pin getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        $buffer setLocation [expr {[$macro_box xMin] - [$buffer_master getWidth] - 2700}] $y
    } else {
        $buffer setLocation [expr {[$macro_box xMax] + 2700}] $y
    }
    $buffer setPlacementStatus PLACED
    lassign [$buffer getLocation] buffer_x buffer_y

    # The source is the deepest net on that path from which the SRAM's clock, through its repeaters and leaf
    # buffer, leads the leaf by SRAM_CLOCK_LEAD at the slow corner.
    set target [expr {[sram_clock_driver_arrival [lindex $path end]] - $::env(SRAM_CLOCK_LEAD)}]
    set source [lindex $path 0]
    for {set level [expr {[llength $path] - 1}]} {$level >= 0} {incr level -1} {
        set candidate [lindex $path $level]
        lassign [sram_clock_driver_location $candidate] candidate_x candidate_y
        set length [expr {abs($buffer_x - $candidate_x) + abs($buffer_y - $candidate_y)}]
        set stages [expr {max(1, int(ceil(double($length) / $spacing))) + 1}]
        set estimate [expr {[sram_clock_driver_arrival $candidate] + $stages * $::env(SRAM_CLOCK_STAGE_DELAY)}]
        if {$estimate <= $target} {
            set source $candidate
            break
        }
    }
    set leaf [odb::dbNet_create $block "clknet_sram_$index"]
    $leaf setSigType CLOCK

    # Repeaters from the source's driver to the leaf buffer along an L (across, then along the SRAM's edge):
    # the first beside the driver, so that the tree net takes one buffer input and no wire, and the rest
    # evenly, at most SRAM_CLOCK_REPEATER_SPACING apart.
    lassign [sram_clock_driver_location $source] driver_x driver_y
    set across [expr {abs($buffer_x - $driver_x)}]
    set length [expr {$across + abs($buffer_y - $driver_y)}]
    set repeaters [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set feed $source
    for {set step 1} {$step <= $repeaters} {incr step} {
        set distance [expr {($step - 1) * $length / $repeaters}]
        if {$distance <= $across} {
            set x [expr {$driver_x + ($buffer_x > $driver_x ? $distance : -$distance)}]
            set y $driver_y
        } else {
            set x $buffer_x
            set y [expr {$driver_y + ($buffer_y > $driver_y ? 1 : -1) * ($distance - $across)}]
        }
        set repeater [odb::dbInst_create $block $buffer_master "clkbuf_sram_${index}_$step"]
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "clknet_sram_${index}_$step"]
        $wire setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $wire
        set feed $wire
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    puts [format "%s clocked by clkbuf_sram_%d from %s (%.1f ps), %.1f um away, through %d repeaters, target %.1f ps" \
        [[$pin getInst] getName] $index [$source getName] [sram_clock_driver_arrival $source] \
        [expr {$length / double($micron)}] $repeaters $target]
    incr index
}

# PORT REGISTERS NEAR THE MEAN
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/port_leaves.tcl
estimate_parasitics -placement
set registers [port_registers 0]
foreach line [port_register_summary $registers] {
    puts "port registers from the tree: $line"
}
foreach clock {clk reg_clk} {
    upsize_late_leaves $registers $clock $::env(PORT_REGISTER_WINDOW)
}
set registers [port_registers 0]
foreach clock {clk reg_clk} {
    move_port_registers $registers $clock $::env(PORT_REGISTER_WINDOW) $::env(PORT_REGISTER_LEAF_WINDOW) \
        $::env(PORT_REGISTER_LEAF_REACH)
}
estimate_parasitics -placement
set registers [port_registers 0]
set ::port_register_target [dict create]
foreach clock {clk reg_clk} {
    dict set ::port_register_target $clock [port_register_mean $registers $clock]
}
foreach line [port_register_summary $registers] {
    puts "port registers after the leaf repair: $line"
}

# SCAN CHAINS BY CLOCK LEAF
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement
foreach line [port_register_summary [port_registers 1]] {
    puts "port registers with the chain ends: $line"
}

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/hold_class.tcl
hold_class_exclude
repair_timing_helper -setup

# HOLD DELAY CELLS
# The platform bars every *xp* cell, the HB delay cells among them. They are freed for the hold repair alone,
# where one cell does the work of one to three BUFx2: on the eighth route's placement the tree stage took 5,257
# HB4xp67 in place of 7,164 BUFx2, at the same setup slack.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hold_class_repair
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
