source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# One SPEF a corner: sign-off's own when given, else the extraction of flow/extract.tcl at both corners. The
# extraction runs in a session of its own because OpenRCX drops the router's patch shapes from the wires it
# reads, and this session writes the database.
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "eco: no parasitics file for the $corner corner ($variable)"
    }
    read_spef -corner $corner $::env($variable)
}

# WIRE ENTRIES
# A swap keeps every wire, so the wires' entries are counted here and again before the database is written.
proc wire_entries {block} {
    set entries 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr entries [$wire length]
        }
    }
    return $entries
}
set entries_before [wire_entries $block]

# TIMING BEFORE
proc timing_summary {} {
    set summary [dict create]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {$scene eq "NULL" || $scene eq ""} {
            error "eco: no timing corner $corner"
        }
        foreach {check min_max} {setup max hold min} {
            dict set summary "$corner $check" [list \
                [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]]
        }
    }
    return $summary
}
proc print_summary {label summary} {
    dict for {key values} $summary {
        lassign $values worst total
        puts [format "eco: %-6s %-10s worst %8.1f ps, total %9.1f ps" $label $key $worst $total]
    }
}
set before [timing_summary]
print_summary before $before

# CELL COUNTS
# Fillers, decaps and taps hold no logic and are left out of the SLVT share.
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    if {[flavour $master] eq "SL"} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    error "eco: no standard cells in the block"
}
set slvt_limit [expr {int(0.25 * $cells)}]
set slvt_before $slvt_cells
puts [format "eco: %d standard cells, %d SLVT (%.2f%%), at most %d SLVT" $cells $slvt_cells \
    [expr {100.0 * $slvt_cells / $cells}] $slvt_limit]

# CLOCK NETWORK
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set clock_cells [$inst getName] 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            dict set clock_cells [$inst getName] 1
        }
    }
}
puts "eco: [dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells left alone"

# FASTER TWINS
# A twin must match its cell in size and pin names, since the routed wires stay as they are.
proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
set twins [dict create]
proc faster_twin {master} {
    global twins
    set name [$master getName]
    if {[dict exists $twins $name]} {
        return [dict get $twins $name]
    }
    set twin ""
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
        set candidate $base[dict get {R L L SL} $vt]
        set faster [[ord::get_db] findMaster $candidate]
        if {$faster ne "NULL" && [get_lib_cells -quiet $candidate] ne ""
            && [$faster getWidth] == [$master getWidth] && [$faster getHeight] == [$master getHeight]
            && [pin_names $faster] eq [pin_names $master]} {
            set twin $faster
        }
    }
    dict set twins $name $twin
    return $twin
}
proc slower_twin {master} {
    global slower_twins
    set name [$master getName]
    if {[info exists slower_twins($name)]} {
        return $slower_twins($name)
    }
    set twin ""
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> base vt]} {
        set candidate $base[dict get {SL L L R} $vt]
        set slower [[ord::get_db] findMaster $candidate]
        if {$slower ne "NULL" && [get_lib_cells -quiet $candidate] ne ""
            && [$slower getWidth] == [$master getWidth] && [$slower getHeight] == [$master getHeight]
            && [pin_names $slower] eq [pin_names $master]} {
            set twin $slower
        }
    }
    set slower_twins($name) $twin
    return $twin
}

# DATA PATH CELLS
# The walk back from an endpoint stops at the first pin on a clock net, the launching register's clock pin.
# Cells are keyed by their database names, whose escapes differ from the timer's, and each keeps its timer
# instance for replace_cell.
set timer_insts [dict create]
proc pin_cell {pin} {
    global timer_insts
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    set name [[sta::sta_to_db_inst $inst] getName]
    dict set timer_insts $name $inst
    return $name
}
proc path_cells {path_end} {
    global clock_nets
    set names {}
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && [dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
            break
        }
        set name [pin_cell $pin]
        if {$name ne "" && [lindex $names end] ne $name} {
            lappend names $name
        }
    }
    return $names
}

proc swap_cell {name master} {
    global block timer_insts
    set inst [$block findInst $name]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    if {![replace_cell [dict get $timer_insts $name] [$master getName]]} {
        error "eco: replace_cell refused $name to [$master getName]"
    }
    if {[[$inst getMaster] getName] ne [$master getName]} {
        error "eco: $name is still [[$inst getMaster] getName] after its swap"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco: $name moved in its swap"
    }
}

# SWAPS
# Hold is checked at the fast corner after each round; each cell of the round that lies on a path below the
# hold margin goes back to its flavour before the round and is not tried again.
set setup_margin 3
set hold_margin 2
set max_rounds 20
set original [dict create]
set steps [dict create]
set rejected [dict create]
set undone 0
set rounds 0
set failing_before ""
set stop_reason "bound of $max_rounds rounds"
for {set round 1} {$round <= $max_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    if {$failing_before eq ""} {
        set failing_before [llength $path_ends]
    }
    if {[llength $path_ends] == 0} {
        set stop_reason "setup met with $setup_margin ps margin"
        break
    }

    # Candidates
    set candidates [dict create]
    foreach path_end $path_ends {
        foreach name [path_cells $path_end] {
            if {[dict exists $candidates $name] || [dict exists $rejected $name] || [dict exists $clock_cells $name]} {
                continue
            }
            set master [[$block findInst $name] getMaster]
            set twin [faster_twin $master]
            if {$twin ne ""} {
                dict set candidates $name [list $master $twin]
            }
        }
    }

    # One flavour faster
    set swapped [dict create]
    set slvt_full 0
    dict for {name pair} $candidates {
        lassign $pair master twin
        if {[flavour $twin] eq "SL"} {
            if {$slvt_cells >= $slvt_limit} {
                set slvt_full 1
                continue
            }
            incr slvt_cells
        }
        if {![dict exists $original $name]} {
            dict set original $name [$master getName]
        }
        swap_cell $name $twin
        dict set swapped $name $master
    }
    if {[dict size $swapped] == 0} {
        set stop_reason [expr {$slvt_full ? "SLVT share at its limit" : "no candidate left"}]
        break
    }

    # Hold at the fast corner
    set round_undone 0
    while {1} {
        set hold_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 10]
        set revert [dict create]
        foreach path_end $hold_ends {
            foreach pin [[$path_end path] pins] {
                set name [pin_cell $pin]
                if {[dict exists $swapped $name]} {
                    dict set revert $name 1
                }
            }
        }
        if {[dict size $revert] == 0} {
            break
        }
        foreach name [dict keys $revert] {
            set master [dict get $swapped $name]
            if {[flavour [[$block findInst $name] getMaster]] eq "SL"} {
                incr slvt_cells -1
            }
            swap_cell $name $master
            dict unset swapped $name
            dict set rejected $name 1
            if {[dict get $original $name] eq [$master getName]} {
                dict unset original $name
            }
            incr undone
            incr round_undone
        }
    }

    incr rounds
    dict for {name master} $swapped {
        set step "[flavour $master] -> [flavour [[$block findInst $name] getMaster]]"
        dict incr steps $step
    }
    puts [format "eco: round %d, %d failing endpoints, %d cells swapped, %d undone for hold, worst setup %.1f ps" \
        $round [llength $path_ends] [dict size $swapped] $round_undone \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
}
if {$failing_before eq ""} {
    set failing_before 0
}

# LAUNCH CLOCK
# Paths whose cells are all SLVT are left to the clock. A clock buffer or gate on a failing path's launch
# branch, below the point it shares with the capture branch, moves one flavour faster, so that the branch
# launches earlier. Each swap is kept only if the slow corner's setup TNS falls and neither the worst setup
# slack nor the worst hold slack at either corner gets worse (nor falls below the hold margin).
proc clock_path_cells {path} {
    set names {}
    foreach pin [$path pins] {
        set name [pin_cell $pin]
        if {$name ne "" && [lindex $names end] ne $name} {
            lappend names $name
        }
    }
    return $names
}
proc timing_state {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
        [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e12}]]
}

# One clock cell to its twin, kept if the test accepts the timing before and after (worst setup, setup TNS and
# worst hold, as timing_state gives them), else put back. A kept swap is counted under its label and in the
# SLVT share. Returns 1 for a kept swap.
proc try_clock_swap {name twin label accept} {
    global block slvt_cells original steps
    set master [[$block findInst $name] getMaster]
    set state [timing_state]
    swap_cell $name $twin
    if {![apply [list {before after} $accept] $state [timing_state]]} {
        swap_cell $name $master
        return 0
    }
    incr slvt_cells [expr {([flavour $twin] eq "SL") - ([flavour $master] eq "SL")}]
    if {![dict exists $original $name]} {
        dict set original $name [$master getName]
    }
    dict incr steps "$label [flavour $master] -> [flavour $twin]"
    return 1
}
set clock_swaps 0
set clock_tried [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} break
    set candidates {}
    foreach path_end $path_ends {
        set data_pins [[$path_end path] pins]
        set launch {}
        set on_clock 0
        foreach pin $data_pins {
            set net [$pin net]
            if {!$on_clock && $net ne "NULL" && [dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
                set on_clock 1
            }
            if {$on_clock} {
                set name [pin_cell $pin]
                if {$name ne "" && [lindex $launch end] ne $name} {
                    lappend launch $name
                }
            }
        }
        set capture [clock_path_cells [$path_end target_clk_path]]
        foreach name $launch {
            if {$name in $capture || [dict exists $clock_tried $name] || ![dict exists $clock_cells $name]} continue
            if {$name ni $candidates} {
                lappend candidates $name
            }
        }
    }
    set kept 0
    foreach name $candidates {
        dict set clock_tried $name 1
        set twin [faster_twin [[$block findInst $name] getMaster]]
        if {$twin eq "" || ([flavour $twin] eq "SL" && $slvt_cells >= $slvt_limit)} continue
        if {[try_clock_swap $name $twin clock [format {
                lassign $before worst total hold
                lassign $after new_worst new_total new_hold
                expr {$new_total > $total && $new_worst >= $worst && $new_hold >= min($hold, %s)}
            } $hold_margin]]} {
            incr clock_swaps
            incr kept
        }
    }
    puts [format "eco: clock round %d, %d failing endpoints, %d clock cells tried, %d kept, worst setup %.1f ps" \
        $round [llength $path_ends] [llength $candidates] $kept \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    if {$kept == 0} break
}

# CAPTURE CLOCK
# A path below the setup margin whose launch branch is spent can still gain from a later capture: a clock buffer
# or gate on its capture branch, below the point it shares with the launch branch, moves one flavour slower. A
# swap stays if the worst setup slack or the slow corner's TNS improves and neither the worst setup nor the
# worst hold gets worse, so that paths launched from the later branch keep their setup.
set capture_swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} break
    set candidates {}
    foreach path_end $path_ends {
        set launch [clock_path_cells [$path_end path]]
        foreach name [clock_path_cells [$path_end target_clk_path]] {
            if {$name in $launch || [dict exists $clock_tried $name] || ![dict exists $clock_cells $name]} continue
            if {$name ni $candidates} {
                lappend candidates $name
            }
        }
    }
    set kept 0
    foreach name $candidates {
        dict set clock_tried $name 1
        set twin [slower_twin [[$block findInst $name] getMaster]]
        if {$twin eq ""} continue
        if {[try_clock_swap $name $twin "capture clock" [format {
                lassign $before worst total hold
                lassign $after new_worst new_total new_hold
                expr {($new_total > $total || $new_worst > $worst) && $new_worst >= $worst && $new_hold >= min($hold, %s)}
            } $hold_margin]]} {
            incr capture_swaps
            incr kept
        }
    }
    puts [format "eco: capture clock round %d, %d failing endpoints, %d clock cells tried, %d kept, worst setup %.1f ps" \
        $round [llength $path_ends] [llength $candidates] $kept \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    if {$kept == 0} break
}

# CLOCK SLEW
# Sign-off bounds register clock-pin slew at 60 ps at the typical corner, which the flow does not load. Slew at
# the slow corner is never below the typical's (on the third route's worst pin, 134 ps against 132), so a driver
# whose register pins see more than 55 ps there moves one flavour faster. The swap stays unless it brings
# setup below zero or below its worst, or hold below its margin or its worst.
set clock_slew_limit 55
set slow_drivers {}
foreach pin [get_pins -quiet */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {(![string match SDFH* $ref] && ![string match DFF* $ref]) || [get_property $pin slew_max] <= $clock_slew_limit} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [pin_cell $driver]
        if {$name ne "" && [dict exists $clock_cells $name] && $name ni $slow_drivers} {
            lappend slow_drivers $name
        }
    }
}
set slew_swaps 0
foreach name $slow_drivers {
    set master [[$block findInst $name] getMaster]
    set twin [faster_twin $master]
    if {$twin eq "" || ([flavour $twin] eq "SL" && $slvt_cells >= $slvt_limit)} {
        puts "eco: clock driver $name ([$master getName]) has no faster twin"
        continue
    }
    if {[try_clock_swap $name $twin clock [format {
            lassign $before worst total hold
            lassign $after new_worst new_total new_hold
            expr {$new_worst >= min($worst, 0) && $new_hold >= min($hold, %s)}
        } $hold_margin]]} {
        incr slew_swaps
    } else {
        puts "eco: clock driver $name kept as [$master getName] for timing"
    }
}
set worst_clock_slew 0
foreach pin [get_pins -quiet */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $ref] || [string match DFF* $ref]} {
        set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
    }
}
puts [format "eco: %d clock drivers over %d ps at the slow corner, %d swapped, worst register clock slew now %.1f ps" \
    [llength $slow_drivers] $clock_slew_limit $slew_swaps $worst_clock_slew]

# SRAM CLOCKS AT THE FAST CORNER
# An SRAM input below the hold margin at the fast corner means that the SRAM's clock leads its writers by less
# on routed wires than the tree stage planned: on the eighth route combiner bank 2 missed by 3.1 ps, with its
# inputs repaired to 20 ps on estimated wires. Every cell of that SRAM's own clock path (its tap, repeaters
# and leaf buffer, clkbuf_sram_N) moves one flavour faster, so that the SRAM clocks earlier. The swaps stay
# if the worst hold slack rises and setup stays at or above zero or its worst.
set sram_indices {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm clk] getNet]
    if {$clock_net ne "NULL" && [regexp {^clknet_sram_([0-9]+)$} [$clock_net getName] -> index]
            && $index ni $sram_indices} {
        lappend sram_indices $index
    }
}
set sram_swaps 0
foreach index $sram_indices {
    set names [list clkbuf_sram_$index]
    for {set step 1} {[$block findInst clkbuf_sram_${index}_$step] ne "NULL"} {incr step} {
        lappend names clkbuf_sram_${index}_$step
    }
    lassign [timing_state] setup_worst setup_total hold_worst
    set swapped [dict create]
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        set twin [faster_twin $master]
        if {$twin eq "" || ([flavour $twin] eq "SL" && $slvt_cells >= $slvt_limit)} continue
        dict set timer_insts $name [sta::find_instance $name]
        swap_cell $name $twin
        if {[flavour $twin] eq "SL"} {
            incr slvt_cells
        }
        dict set swapped $name $master
    }
    lassign [timing_state] new_setup_worst new_setup_total new_hold_worst
    if {[dict size $swapped] && $new_hold_worst > $hold_worst && $new_setup_worst >= min($setup_worst, 0)} {
        dict for {name master} $swapped {
            if {![dict exists $original $name]} {
                dict set original $name [$master getName]
            }
            dict incr steps "clock [flavour $master] -> [flavour [[$block findInst $name] getMaster]]"
            incr sram_swaps
        }
        set verdict kept
    } else {
        dict for {name master} $swapped {
            if {[flavour [[$block findInst $name] getMaster]] eq "SL"} {
                incr slvt_cells -1
            }
            swap_cell $name $master
        }
        set verdict undone
    }
    puts [format "eco: SRAM clock %s, %d cells one flavour faster, %s, worst hold %.1f -> %.1f ps, worst setup %.1f -> %.1f ps" \
        $index [dict size $swapped] $verdict $hold_worst $new_hold_worst $setup_worst $new_setup_worst]
}
puts "eco: [llength $sram_indices] SRAM clocks with an input below $hold_margin ps hold at the fast corner, $sram_swaps cells swapped"

# TIMING AFTER
set after [timing_summary]
print_summary after $after

# Remaining misses
set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
set left [dict create]
set blocked [dict create]
set endpoints {}
foreach path_end $path_ends {
    lappend endpoints [format "  %8.1f  %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
    foreach name [path_cells $path_end] {
        set master [[$block findInst $name] getMaster]
        if {[dict exists $clock_cells $name]} {
            dict set blocked $name "clock cell"
        } elseif {[dict exists $rejected $name]} {
            dict set left $name "[$master getName], undone for hold"
        } elseif {[faster_twin $master] ne ""} {
            dict set left $name "[$master getName], faster twin not used"
        } elseif {[flavour $master] eq "SL"} {
            dict set blocked $name "already SLVT"
        } else {
            dict set blocked $name "no faster twin"
        }
    }
}
set reasons [dict create]
dict for {name why} $blocked {
    dict incr reasons $why
}

# REPORT
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
if {[dict size $original] == 0} {
    puts $report "No threshold-voltage swaps; the database is written unchanged."
    puts $report "Stop: $stop_reason"
} else {
    puts $report "Threshold-voltage swaps on failing setup paths at the slow corner (margin $setup_margin ps)"
    puts $report "Stop: $stop_reason, after $rounds rounds"
    puts $report ""
    puts $report "Swap steps"
    dict for {step count} $steps {
        puts $report [format "  %-8s %6d" $step $count]
    }
    set net_swaps [dict create]
    dict for {name from} $original {
        set to [[[$block findInst $name] getMaster] getName]
        dict incr net_swaps "[regsub {.*_} $from {}] -> [regsub {.*_} $to {}]"
    }
    puts $report "Cells by first and last flavour"
    dict for {step count} $net_swaps {
        puts $report [format "  %-8s %6d" $step $count]
    }
    puts $report [format "  %-8s %6d" total [dict size $original]]
    puts $report "Undone for hold at the fast corner (margin $hold_margin ps): $undone"
}
puts $report ""
puts $report [format "%-14s %12s %12s %12s %12s" "" "worst before" "total before" "worst after" "total after"]
dict for {key values} $before {
    puts $report [format "%-14s %12.1f %12.1f %12.1f %12.1f" $key {*}$values {*}[dict get $after $key]]
}
puts $report "(ps)"
puts $report ""
puts $report "Setup endpoints below $setup_margin ps at slow: $failing_before before, [llength $path_ends] after"
puts $report [format "Register clock slew at slow: %d drivers over %d ps, %d swapped, worst now %.1f ps" \
    [llength $slow_drivers] $clock_slew_limit $slew_swaps $worst_clock_slew]
puts $report [format "SLVT share: %.2f%% before, %.2f%% after, limit 25%% (%d of %d standard cells)" \
    [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_cells / $cells}] $slvt_limit $cells]
puts $report ""
if {[llength $endpoints] > 0} {
    puts $report "Setup endpoints still below the margin (slack in ps)"
    puts $report [join $endpoints \n]
    puts $report ""
    puts $report "Cells on those paths that no swap can speed up"
    dict for {why count} $reasons {
        puts $report [format "  %-16s %6d" $why $count]
    }
    puts $report "Cells on those paths still left as candidates: [dict size $left]"
    dict for {name why} $left {
        puts $report "  $name ($why)"
    }
}
close $report
puts "eco: [dict size $original] cells swapped, stop: $stop_reason"

# POWER RECOVERY
source $::env(FLOW_DIR)/recover.tcl

# DATABASE
set entries_after [wire_entries $block]
if {$entries_after != $entries_before} {
    error "eco: the wires changed from $entries_before to $entries_after entries"
}
puts "eco: $entries_after wire entries, as loaded"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
