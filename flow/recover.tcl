# GUARDS
# This file runs in the ECO session after flow/eco.tcl's repairs, with its procs, clock cells and timing. Every
# moved cell keeps 30 ps of setup slack through it at the slow corner, and each round keeps the design's worst
# setup and hold. On the eighth route's routed database this moved 18,734 cells for 0.49 mW at TT; a 50 ps guard
# moved 15,067 for 0.35 mW.
set recover_cell_guard 30
set recover_batch 4000
set recover_rounds 16
# A loss below 0.01 ps counts as none, so that floating-point noise undoes no round.
set recover_noise 0.01

proc flavour_counts {block} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set vt [flavour $master]
        if {$vt ne ""} {
            dict incr counts $vt
        }
    }
    return $counts
}

# Slack through a cell is the worst of its outputs over both corners, in ps; the fast corner's setup never
# decides. An output on no timed path counts as 1e9 ps.
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# A slower flavour drives a slower edge, so a moved cell's output slew stays below three quarters of its limit.
proc cell_slew {inst} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF"} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Both corners' hold, so that a register's clock pin or a changed load cannot pass unseen.
proc recover_state {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        [expr {[sta::worst_slack_scene $slow min] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
}

# ELIGIBLE CELLS
# A cell with any pin on a clock net is part of the tree or a register, and is never moved.
set eligible [dict create]
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set master [$db_inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $clock_cells $name] || [dict exists $original $name]
            || [string match {ICG*} [$master getName]] || [string match {DFF*} [$master getName]]
            || [string match {SDF*} [$master getName]] || [flavour $master] ni {L SL}} {
        continue
    }
    set on_clock 0
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            set on_clock 1
            break
        }
    }
    if {$on_clock} continue
    dict set eligible $name $inst
    dict set timer_insts $name $inst
}
set flavours_before [flavour_counts $block]
lassign [recover_state] setup_start slow_hold_start fast_hold_start
# Setup never falls below where the ECO's repairs left it, which may be under their own margin.
set setup_floor $setup_start
set recover_slew_ceiling [expr {0.75 * [sta::max_slew_check_limit]}]
puts [format "recover: output slew of a moved cell at most %.1f ps" $recover_slew_ceiling]
if {$recover_slew_ceiling <= 0 || $recover_slew_ceiling > 1000} {
    error "recover: slew ceiling of $recover_slew_ceiling ps from a limit in unexpected units"
}
set slew_violations_start [sta::max_slew_violation_count]
set capacitance_violations_start [sta::max_capacitance_violation_count]
puts [format "recover: %d data-path cells of flavour L or SL, R %d L %d SL %d, setup %.1f ps, hold slow %.1f fast %.1f ps" \
    [dict size $eligible] {*}[dict values $flavours_before] $setup_start $slow_hold_start $fast_hold_start]

# ROUNDS
# Each round moves the cells of most slack first. A cell whose slack falls below the cell guard goes back and is
# not tried again. Should the round still leave setup below its floor or hold below its start, the swapped cells
# on or loading a failing path go back as well, and the whole round if that is not enough.
set recovered [dict create]
set refused [dict create]
set recover_stop "bound of $recover_rounds rounds"
for {set round 1} {$round <= $recover_rounds} {incr round} {
    set scored {}
    dict for {name inst} $eligible {
        if {[dict exists $refused $name]} continue
        set master [[$block findInst $name] getMaster]
        if {[slower_twin $master] eq ""} continue
        set slack [cell_slack $inst]
        if {$slack >= $recover_cell_guard} {
            lappend scored [list $name $slack]
        }
    }
    if {[llength $scored] == 0} {
        set recover_stop "no cell above the $recover_cell_guard ps guard"
        break
    }
    set batch [lrange [lsort -real -decreasing -index 1 $scored] 0 [expr {$recover_batch - 1}]]

    set swapped [dict create]
    foreach entry $batch {
        set name [lindex $entry 0]
        set master [[$block findInst $name] getMaster]
        swap_cell $name [slower_twin $master]
        dict set swapped $name $master
    }

    # Cell guard
    set under_guard 0
    while {1} {
        set revert {}
        dict for {name master} $swapped {
            set inst [dict get $eligible $name]
            if {[cell_slack $inst] < $recover_cell_guard || [cell_slew $inst] > $recover_slew_ceiling} {
                lappend revert $name
            }
        }
        if {[llength $revert] == 0} break
        foreach name $revert {
            swap_cell $name [dict get $swapped $name]
            dict unset swapped $name
            dict set refused $name 1
            incr under_guard
        }
    }

    # Round guard
    set round_guard 0
    set renewed 0
    while {1} {
        lassign [recover_state] setup slow_hold fast_hold
        set electrical_ok [expr {[sta::max_slew_violation_count] <= $slew_violations_start
            && [sta::max_capacitance_violation_count] <= $capacitance_violations_start}]
        if {$setup >= $setup_floor - $recover_noise && $slow_hold >= $slow_hold_start - $recover_noise
                && $fast_hold >= $fast_hold_start - $recover_noise} {
            if {$electrical_ok} break
            puts "recover: round $round adds slew or capacitance violations, all its cells back"
            foreach name [dict keys $swapped] {
                swap_cell $name [dict get $swapped $name]
                dict set refused $name 1
                incr round_guard
            }
            set swapped [dict create]
            break
        }
        # Each search frees the paths of the one before, so each is read before the next.
        set revert [dict create]
        foreach {delay scene slack} [list max slow $setup_floor min slow $slow_hold_start min fast $fast_hold_start] {
            foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack \
                    -group_path_count 10000 -endpoint_path_count 1] {
                foreach pin [[$path_end path] pins] {
                    set net [$pin net]
                    if {$net eq "NULL"} continue
                    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                        set name [[$iterm getInst] getName]
                        if {[dict exists $swapped $name]} {
                            dict set revert $name 1
                        }
                    }
                }
            }
        }
        # No swapped cell on or loading a failing path. In two trials on the eighth route this followed some ten
        # thousand swaps, and undoing the whole round did not bring the slack back, although a new session
        # timed the same database as before the round. The parasitics are read again once, to renew the timer.
        if {[dict size $revert] == 0 && !$renewed} {
            set renewed 1
            puts [format "recover: round %d below its guard with no swapped cell on a failing path, setup %.2f ps, parasitics read again" \
                $round $setup]
            read_spef -corner slow $::env(ECO_SPEF_SLOW)
            read_spef -corner fast $::env(ECO_SPEF_FAST)
            continue
        }
        if {[dict size $revert] == 0} {
            set revert $swapped
        }
        puts [format "recover: round %d below its guard, setup %.2f ps, hold slow %.2f fast %.2f ps, %d cells back" \
            $round $setup $slow_hold $fast_hold [dict size $revert]]
        foreach name [dict keys $revert] {
            swap_cell $name [dict get $swapped $name]
            dict unset swapped $name
            dict set refused $name 1
            incr round_guard
        }
        if {[dict size $swapped] == 0} break
    }

    dict for {name master} $swapped {
        if {![dict exists $recovered $name]} {
            dict set recovered $name [$master getName]
        }
    }
    lassign [recover_state] setup slow_hold fast_hold
    puts [format "recover: round %d, %d tried from %.1f to %.1f ps slack, %d kept, %d back for the cell guard, %d for the round guard, setup %.1f ps, hold slow %.1f fast %.1f ps" \
        $round [llength $batch] [lindex $batch 0 1] [lindex $batch end 1] [dict size $swapped] $under_guard \
        $round_guard $setup $slow_hold $fast_hold]
    flush stdout
    if {[dict size $swapped] == 0} {
        set recover_stop "round $round kept no swap"
        break
    }
}

# SWAP LIST AND REPORT
set flavours_after [flavour_counts $block]
set swap_list [open $::env(REPORTS_DIR)/5_4_recover_swaps.txt w]
set recover_steps [dict create]
dict for {name from} $recovered {
    set to [[[$block findInst $name] getMaster] getName]
    puts $swap_list [list $name $from $to]
    dict incr recover_steps "[regsub {.*_} $from {}] -> [regsub {.*_} $to {}]"
}
close $swap_list

set recover_summary [timing_summary]
set report [open $::env(REPORTS_DIR)/5_4_recover.rpt w]
puts $report "Threshold-voltage swaps to a slower flavour on data-path cells, cell guard $recover_cell_guard ps,\
setup floor [format %.1f $setup_floor] ps at slow"
puts $report "Stop: $recover_stop"
puts $report ""
puts $report "Cells by first and last flavour"
dict for {step count} $recover_steps {
    puts $report [format "  %-8s %6d" $step $count]
}
puts $report [format "  %-8s %6d" total [dict size $recovered]]
puts $report ""
puts $report [format "%-8s %8s %8s" flavour before after]
foreach vt {R L SL} {
    puts $report [format "%-8s %8d %8d" $vt [dict get $flavours_before $vt] [dict get $flavours_after $vt]]
}
puts $report [format "SLVT share: %.2f%% after, of %d standard cells" \
    [expr {100.0 * [dict get $flavours_after SL] / $cells}] $cells]
puts $report ""
puts $report [format "%-14s %12s %12s %12s %12s" "" "worst before" "total before" "worst after" "total after"]
dict for {key values} $after {
    puts $report [format "%-14s %12.1f %12.1f %12.1f %12.1f" $key {*}$values {*}[dict get $recover_summary $key]]
}
puts $report "(ps)"
close $report
print_summary recovered $recover_summary
puts [format "recover: %d cells slower, R %d L %d SL %d, SLVT %.2f%%, stop: %s" [dict size $recovered] \
    {*}[dict values $flavours_after] [expr {100.0 * [dict get $flavours_after SL] / $cells}] $recover_stop]
set slvt_cells [dict get $flavours_after SL]

# TIMING AFTER RECOVERY
# Every round ends at or above its floors, so timing below them here means the timer went wrong, and the stage
# stops before the database is written. The swap list and report are written first, for the diagnosis.
lassign [recover_state] setup slow_hold fast_hold
if {$setup < $setup_floor - $recover_noise || $slow_hold < $slow_hold_start - $recover_noise
        || $fast_hold < $fast_hold_start - $recover_noise} {
    error [format "recover: timing after recovery below its floors, setup %.1f ps, hold slow %.1f fast %.1f ps" \
        $setup $slow_hold $fast_hold]
}
if {[sta::max_slew_violation_count] > $slew_violations_start
        || [sta::max_capacitance_violation_count] > $capacitance_violations_start} {
    error "recover: slew or capacitance violations after recovery, [sta::max_slew_violation_count] and\
 [sta::max_capacitance_violation_count] against $slew_violations_start and $capacitance_violations_start before"
}
puts [format "recover: worst output slew of a moved cell below %.1f ps, %d slew and %d capacitance violations" \
    $recover_slew_ceiling [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
