set block [ord::get_db_block]

# Walk a clock pin back through clock gates and buffers to the port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net ""
        foreach input {CLK A} {
            set pin [$driver findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set net [$pin getNet]
                break
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Order flops in bands 10 um high, alternately west to east and back, to keep each link short.
proc snake {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / 10000)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# SCAN FLOPS BY DOMAIN
set domain_flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domain_flops $port $inst
}

# CHAINS
# Chain 0 holds the reg_clk flops. The clk flops are cut into fifteen vertical stripes of equal count.
set chains [list [snake [dict get $domain_flops reg_clk]]]
set by_x {}
foreach inst [dict get $domain_flops clk] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set stripes [expr {$::env(SCAN_CHAINS) - 1}]
set total [llength $by_x]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last [expr {($stripe + 1) * $total / $stripes - 1}]
    lappend chains [snake [lmap item [lrange $by_x $first $last] {lindex $item 1}]]
}

# STITCHING
# SDFH has only QN, so every link inverts. A chain ends on a flop whose output drives no port, because the
# scan_out port joins that net.
set order [open $::env(SCAN_ORDER_FILE) w]
set index 0
foreach chain $chains {
    set last_index [expr {[llength $chain] - 1}]
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![llength [[[[lindex $chain $position] findITerm QN] getNet] getBTerms]]} {
            set last_index $position
            break
        }
    }
    set chain [concat [lreplace $chain $last_index $last_index] [list [lindex $chain $last_index]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $tie_net
        }
    }

    puts $order "chain $index [llength $chain] [expr {$index == 0 ? {reg_clk} : {clk}}]\
 scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $order "  [$inst getName]"
    }
    puts "scan chain $index: [llength $chain] flops"
    incr index
}
close $order
