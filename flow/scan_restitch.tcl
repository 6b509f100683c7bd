# SCAN ORDER BY CLOCK LEAF
# Placement stitches the chains before the tree exists, so a clock-gate group's flops follow each other in
# position order and cross between its leaves wherever the placement takes them. Here every group keeps its
# place in the chains, and within it the flops of one leaf follow each other, leaves ordered from the latest
# clock arrival at the slow corner to the earliest. A link between two leaves then launches no earlier than
# it captures, so the tree's own skew adds to its hold slack.
set block [ord::get_db_block]
set order_path $::env(SCAN_ORDER_FILE)

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc scan_port_buffer {name} {
    set inst [[ord::get_db_block] findInst "[string map {[ _ ] {}} $name]_buffer"]
    if {$inst eq "NULL"} {
        error "scan_restitch: no port buffer for $name"
    }
    return $inst
}

# CURRENT CHAINS
# The flops are read back from each scan_out buffer through the netlist, because a rerun of this stage finds the
# order file already rewritten. The file gives each chain's domain and length.
set chains {}
set file [open $order_path r]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (clk|reg_clk) (\S+) (\S+)$} $line -> index length domain scan_in scan_out]} {
        if {$index != [llength $chains]} {
            error "scan_restitch: chain $index out of turn in $order_path"
        }
        lappend chains [dict create index $index length $length domain $domain scan_in $scan_in scan_out $scan_out]
    } elseif {![regexp {^  \S+$} $line] || ![llength $chains]} {
        error "scan_restitch: unparsed line in $order_path: $line"
    }
}
close $file
if {[llength $chains] != $::env(SCAN_CHAINS)} {
    error "scan_restitch: [llength $chains] chains in $order_path, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set link_buffers 0
for {set position 0} {$position < [llength $chains]} {incr position} {
    set chain [lindex $chains $position]
    set start [scan_port_buffer [dict get $chain scan_in]]
    set net [[[scan_port_buffer [dict get $chain scan_out]] findITerm A] getNet]
    set flops {}
    while {1} {
        set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
        while {$driver ne "" && $driver ne $start && [scan_is_buffer $driver]} {
            incr link_buffers
            set net [[$driver findITerm A] getNet]
            set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
        }
        if {$driver eq $start} break
        if {$driver eq "" || ![dict exists $scan_flops $driver]} {
            error "scan_restitch: [dict get $chain scan_out] does not lead back to [dict get $chain scan_in]\
 through scan flops"
        }
        if {[dict get $scan_flops $driver]} {
            error "scan_restitch: [$driver getName] is reached twice"
        }
        dict set scan_flops $driver 1
        set flops [linsert $flops 0 $driver]
        set net [[$driver findITerm SI] getNet]
    }
    if {[llength $flops] != [dict get $chain length]} {
        error "scan_restitch: [dict get $chain scan_in] holds [llength $flops] flops, [dict get $chain length] in\
 $order_path"
    }
    dict set chain flops $flops
    lset chains $position $chain
}
dict for {inst listed} $scan_flops {
    if {!$listed} {
        error "scan_restitch: scan flop [$inst getName] is in no chain"
    }
}
puts "scan_restitch: [dict size $scan_flops] flops in [llength $chains] chains, $link_buffers buffers in their links"

# LEAVES AND GATES
# A flop's gate is the first cell above its leaf that is not a buffer (a clock gate), or the clock port.
set leaf_of [dict create]
set gate_of [dict create]
set arrival_of [dict create]
foreach inst [dict keys $scan_flops] {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst [$leaf getName]
    if {[dict exists $gate_of [$leaf getName]]} continue

    set net $leaf
    set driver [scan_driver $net]
    while {$driver ne "" && [scan_is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [scan_driver $net]
    }
    dict set gate_of [$leaf getName] [expr {$driver ne "" ? [$driver getName] : [$net getName]}]

    set leaf_driver [scan_driver $leaf]
    if {$leaf_driver ne ""} {
        set pin [get_pins -of_objects [sta::find_instance [$leaf_driver getName]] -filter "direction == output"]
    } else {
        set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == CLK"]
    }
    dict set arrival_of [$leaf getName] [get_property $pin arrival_max_rise]
}

# The stage sources this file inside a proc, so the maps are reached from the caller's frame.
proc link_summary {chains} {
    upvar 1 leaf_of leaf_of gate_of gate_of arrival_of arrival_of
    set counts [dict create leaf 0 gate 0 other 0 late 0]
    set length 0
    set longest 0
    foreach chain $chains {
        set previous ""
        foreach inst [dict get $chain flops] {
            if {$previous ne ""} {
                set launch [dict get $leaf_of $previous]
                set capture [dict get $leaf_of $inst]
                if {$launch eq $capture} {
                    dict incr counts leaf
                } elseif {[dict get $gate_of $launch] eq [dict get $gate_of $capture]} {
                    dict incr counts gate
                    if {[dict get $arrival_of $launch] < [dict get $arrival_of $capture]} {
                        dict incr counts late
                    }
                } else {
                    dict incr counts other
                }
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                set length [expr {$length + $distance}]
                set longest [expr {max($longest, $distance)}]
            }
            set previous $inst
        }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%d within one leaf, %d between leaves of one gate (%d launching earlier than they capture),\
 %d between gates, %.0f um in all, longest %.1f um" [dict get $counts leaf] [dict get $counts gate] \
        [dict get $counts late] [dict get $counts other] [expr {$length / double($micron)}] \
        [expr {$longest / double($micron)}]]
}
set links_before [link_summary $chains]

# NEW ORDER
# Each domain's sequence is regrouped and cut again at the same lengths. Within a leaf the flops follow the
# nearest neighbour, starting from where the previous leaf ended.
set restitched [dict create]
foreach domain {reg_clk clk} {
    set domain_chains [lmap chain $chains {expr {[dict get $chain domain] eq $domain ? $chain : [continue]}}]
    set sequence [concat {*}[lmap chain $domain_chains {dict get $chain flops}]]

    set gates {}
    set leaves [dict create]
    set flops [dict create]
    set runs 0
    set last_gate ""
    foreach inst $sequence {
        set leaf [dict get $leaf_of $inst]
        set gate [dict get $gate_of $leaf]
        if {$gate ne $last_gate} {
            incr runs
            set last_gate $gate
        }
        if {![dict exists $leaves $gate]} {
            lappend gates $gate
            dict set leaves $gate {}
        }
        if {![dict exists $flops $leaf]} {
            dict lappend leaves $gate $leaf
        }
        dict lappend flops $leaf $inst
    }
    if {$runs != [llength $gates]} {
        puts "scan_restitch: $domain gate groups appear in $runs runs, each now joined at its first"
    }

    set ordered {}
    lassign [[lindex $sequence 0] getLocation] x y
    foreach gate $gates {
        set by_arrival [lmap leaf [dict get $leaves $gate] {list $leaf [dict get $arrival_of $leaf]}]
        foreach entry [lsort -real -decreasing -index 1 $by_arrival] {
            set pending [dict get $flops [lindex $entry 0]]
            while {[llength $pending]} {
                set best 0
                set best_distance 1e18
                for {set position 0} {$position < [llength $pending]} {incr position} {
                    lassign [[lindex $pending $position] getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$distance < $best_distance} {
                        set best $position
                        set best_distance $distance
                    }
                }
                set inst [lindex $pending $best]
                set pending [lreplace $pending $best $best]
                lappend ordered $inst
                lassign [$inst getLocation] x y
            }
        }
    }
    if {[llength $ordered] != [llength $sequence]} {
        error "scan_restitch: $domain sequence has [llength $ordered] flops after regrouping, [llength $sequence] before"
    }

    # CHAIN ENDS
    # In the functional mode a chain's first flop takes scan_in and its last one drives scan_out, so both are
    # port registers, which sign-off holds within 5% of the period of the mean clock arrival of all port
    # registers. Left where the cut falls, the ends of two chains lay on the tracker's early gated branches, 55
    # to 70 ps before that mean at the slow corner. Each chain therefore begins and ends on a free flop whose leaf
    # lies near the mean of the functional port registers, the one nearest to its scan port. A last flop's output
    # drives no port, because the scan_out buffer joins that net.
    set target [dict get $::port_register_target $domain]
    set candidates {}
    foreach inst $ordered {
        set leaf [dict get $leaf_of $inst]
        if {[dict get $gate_of $leaf] ne $domain} continue
        if {[llength [[[$inst findITerm QN] getNet] getBTerms]]} continue
        lappend candidates [list $inst [expr {abs([dict get $arrival_of $leaf] - $target)}]]
    }
    set candidates [lsort -real -index 1 $candidates]
    set ends [dict create]
    foreach window {3 6 12 24} {
        set near [lmap entry $candidates {expr {[lindex $entry 1] <= $window ? [lindex $entry 0] : [continue]}}]
        if {[llength $near] >= 4 * [llength $domain_chains]} break
    }
    if {[llength $near] < 2 * [llength $domain_chains]} {
        error "scan_restitch: $domain has [llength $near] free flops within $window ps of the port registers' mean"
    }
    foreach chain $domain_chains {
        foreach {side port} [list first [dict get $chain scan_in] last [dict get $chain scan_out]] {
            lassign [[scan_port_buffer $port] getLocation] px py
            set best -1
            set best_distance 1e18
            for {set position 0} {$position < [llength $near]} {incr position} {
                lassign [[lindex $near $position] getLocation] fx fy
                set distance [expr {abs($fx - $px) + abs($fy - $py)}]
                if {$distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
            }
            dict set ends [dict get $chain index] $side [lindex $near $best]
            set near [lreplace $near $best $best]
        }
    }
    set chosen [dict create]
    dict for {index pair} $ends {
        dict for {side inst} $pair {
            dict set chosen $inst 1
        }
    }
    set rest [lmap inst $ordered {expr {[dict exists $chosen $inst] ? [continue] : $inst}}]
    puts [format "scan_restitch: %s chain ends within %d ps of the port registers' mean arrival, %.1f ps" $domain \
        $window $target]

    set first 0
    foreach chain $domain_chains {
        set length [expr {[llength [dict get $chain flops]] - 2}]
        set middle [lrange $rest $first [expr {$first + $length - 1}]]
        incr first $length
        set index [dict get $chain index]
        dict set chain flops [concat [list [dict get $ends $index first]] $middle [list [dict get $ends $index last]]]
        dict set restitched $index $chain
    }
}
set restitched [lmap chain $chains {dict get $restitched [dict get $chain index]}]

# CHECKS
set seen [dict create]
foreach old $chains new $restitched {
    if {[dict get $old scan_in] ne [dict get $new scan_in] || [dict get $old domain] ne [dict get $new domain]} {
        error "scan_restitch: chain [dict get $new scan_in] out of place"
    }
    if {[llength [dict get $new flops]] != [llength [dict get $old flops]]} {
        error "scan_restitch: [dict get $new scan_in] has [llength [dict get $new flops]] flops, [llength\
 [dict get $old flops]] before"
    }
    foreach inst [dict get $new flops] {
        if {[dict exists $seen $inst]} {
            error "scan_restitch: [$inst getName] is placed twice"
        }
        dict set seen $inst 1
    }
}
dict for {inst listed} $scan_flops {
    if {![dict exists $seen $inst]} {
        error "scan_restitch: [$inst getName] is missing from the new chains"
    }
}

# RECONNECT
set loose {}
foreach chain $restitched {
    set previous [[[scan_port_buffer [dict get $chain scan_in]] findITerm Y] getNet]
    foreach inst [dict get $chain flops] {
        set scan_input [$inst findITerm SI]
        set net [$scan_input getNet]
        if {$net ne $previous} {
            lappend loose [$net getName]
            $scan_input disconnect
            $scan_input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set output_pin [[scan_port_buffer [dict get $chain scan_out]] findITerm A]
    set net [$output_pin getNet]
    if {$net ne $previous} {
        lappend loose [$net getName]
        $output_pin disconnect
        $output_pin connect $previous
    }
}

# Buffers of the old links that now drive nothing go, and so do the nets they leave empty.
set removed [dict create]
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    set driver [scan_driver $net]
    if {$driver ne "" && [scan_is_buffer $driver]} {
        lappend loose [[[$driver findITerm A] getNet] getName]
        dict incr removed [[$driver getMaster] getName]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
puts "scan_restitch: $removed_count link buffers removed [expr {$removed_count ? "($removed)" : ""}]"

foreach chain $restitched {
    set previous [[[scan_port_buffer [dict get $chain scan_in]] findITerm Y] getNet]
    foreach inst [dict get $chain flops] {
        if {[[$inst findITerm SI] getNet] ne $previous} {
            error "scan_restitch: [$inst getName] is not linked to its neighbour"
        }
        set previous [[$inst findITerm QN] getNet]
    }
    if {[[[scan_port_buffer [dict get $chain scan_out]] findITerm A] getNet] ne $previous} {
        error "scan_restitch: [dict get $chain scan_out] is not linked to its chain's last flop"
    }
}

# LONG LINKS
# Most removed buffers were placement's long-wire repair, and a link between two leaves of one gate can run
# over 200 um, so the design repair of placement runs again. Before it the new links of a trial on the eighth
# route's placement held slew violations on 34 nets (123 pins) and 4 capacitance violations, and the design none.
estimate_parasitics -placement
repair_design_helper

# ORDER FILE
if {[catch {
    set file [open $order_path w]
    foreach chain $restitched {
        puts $file "chain [dict get $chain index] [llength [dict get $chain flops]] [dict get $chain domain]\
 [dict get $chain scan_in] [dict get $chain scan_out]"
        foreach inst [dict get $chain flops] {
            puts $file "  [$inst getName]"
        }
    }
    close $file
} message]} {
    error "scan_restitch: cannot write $order_path: $message"
}

foreach chain $restitched {
    puts "scan chain [dict get $chain index]: [llength [dict get $chain flops]] flops"
}
puts "scan links before: $links_before"
puts "scan links after: [link_summary $restitched]"
