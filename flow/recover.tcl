# GUARDS
# This file runs in the ECO session after flow/eco.tcl's repairs, with its procs, clock cells and timing. Every
# moved cell keeps 30 ps of setup slack through it at the slow corner, and each round keeps the design's worst
# setup and hold. On the eighth route's routed database this moved 18,734 cells for 0.49 mW at TT; a 50 ps guard
# moved 15,067 for 0.35 mW. On the ninth route's it moved 18,564 cells (SLVT 15.29 -> 10.10%) for 0.44 mW by an
# estimate on the ECO's own extraction, once side inputs counted in the round guard below.
set recover_cell_guard 30
# A round that has to go back whole, with no moved cell acting on a failing path (a timer fault), is tried again
# at half the batch, down to 250 cells; its cells stay eligible.
set recover_batch 4000
set recover_batch_min 250
set recover_rounds 24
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

# The worst of a cell's outputs for one property over both corners, in ps; an output on no timed path is skipped.
# Slack through a cell is the worst setup slack of its outputs (the fast corner's setup never decides), 1e9 ps
# where none is timed. A slower flavour drives a slower edge, so a moved cell's output slew stays below three
# quarters of its limit.
proc cell_worst {inst property pick start} {
    set worst $start
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF"} {
            set worst [::tcl::mathfunc::$pick $worst $value]
        }
    }
    return $worst
}
proc cell_slack {inst} {
    return [cell_worst $inst slack_max min 1e9]
}
proc cell_slew {inst} {
    return [cell_worst $inst slew_max max 0]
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
set batch_size $recover_batch
set halved 0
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
    set batch [lrange [lsort -real -decreasing -index 1 $scored] 0 [expr {$batch_size - 1}]]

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
    set whole 0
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
        # A swapped cell acts on a failing path through a net of any pin of the path's cells: as a cell of the
        # path, as a load, or as the driver of a side input, whose slower edge the timer carries to the cell's
        # output (on the ninth route a side input of an AOI21 took 0.6 ps from a path with no swapped cell on
        # it). Each search frees the paths of the one before, so each is read before the next.
        set revert [dict create]
        foreach {delay scene slack} [list max slow $setup_floor min slow $slow_hold_start min fast $fast_hold_start] {
            foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack \
                    -group_path_count 10000 -endpoint_path_count 1] {
                set nets [dict create]
                foreach pin [[$path_end path] pins] {
                    if {[$pin is_top_level_port]} {
                        set net [$pin net]
                        if {$net ne "NULL"} {
                            dict set nets [sta::sta_to_db_net $net] 1
                        }
                        continue
                    }
                    foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                                && ![dict exists $clock_nets [$net getName]]} {
                            dict set nets $net 1
                        }
                    }
                }
                foreach net [dict keys $nets] {
                    foreach iterm [$net getITerms] {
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
        # timed the same database as before the round. The parasitics are read again once and every delay is
        # recomputed, to renew the timer.
        if {[dict size $revert] == 0 && !$renewed} {
            set renewed 1
            puts [format "recover: round %d below its guard with no swapped cell on a failing path, setup %.2f ps, parasitics read again" \
                $round $setup]
            read_spef -corner slow $::env(ECO_SPEF_SLOW)
            read_spef -corner fast $::env(ECO_SPEF_FAST)
            sta::delays_invalid
            continue
        }
        # Still none: the round goes back whole, and its cells stay eligible for the smaller rounds after it.
        if {[dict size $revert] == 0} {
            puts [format "recover: round %d below its guard, setup %.2f ps, hold slow %.2f fast %.2f ps, all %d cells back, batch %d -> %d" \
                $round $setup $slow_hold $fast_hold [dict size $swapped] $batch_size [expr {$batch_size / 2}]]
            foreach name [dict keys $swapped] {
                swap_cell $name [dict get $swapped $name]
                incr round_guard
            }
            set swapped [dict create]
            set whole 1
            break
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
    if {$whole} {
        incr halved
        set batch_size [expr {$batch_size / 2}]
        if {$batch_size < $recover_batch_min} {
            set recover_stop "round $round went back whole at a batch of [expr {2 * $batch_size}] cells"
            break
        }
    } elseif {[dict size $swapped] == 0} {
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
puts $report "Stop: $recover_stop; $halved rounds went back whole and halved the batch"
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
