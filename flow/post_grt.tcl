# HOLD BY CLASS, SLEW AND CAPACITANCE AFTER THE SETUP REPAIR
# The stage repairs slew and capacitance first and setup and hold after, and the setup repair may take out a
# buffer that the first repair put in. On the sixth route it removed the second of two buffers on a scan-enable
# net of 121 loads over 99 um, and sign-off measured 0.468 ns at the slow corner against 0.32 ns on 111 of its
# pins; no driver size meets that alone. So slew and capacitance are repaired once more here, on the global
# routes of the repaired netlist, and the guides are written again for the nets that changed.
# SLEW_REPAIR_MARGIN (percent of the limit) covers the gap between global-route and extracted wires.
set slew_margin [expr {[info exists ::env(SLEW_REPAIR_MARGIN)] ? $::env(SLEW_REPAIR_MARGIN) : 0}]

proc drv_counts {} {
    # No fanout limit is set, and the count of fanout violations crashes this OpenROAD without one.
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
lassign [drv_counts] slew_before cap_before
puts [format "post_grt: after setup repair %d slew and %d capacitance violations, worst slew slack %.1f ps" \
    $slew_before $cap_before [sta::max_slew_check_slack]]

set insts_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
# The scan links within one clock leaf, left out of the stage's hold repair by pre_grt.tcl, get theirs here,
# with the delay cells of the tree stage.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
hold_class_repair
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
set insts_after [llength [[ord::get_db_block] getInsts]]

estimate_parasitics -global_routing
lassign [drv_counts] slew_after cap_after
puts [format "post_grt: after slew repair (margin %s%%) %d slew and %d capacitance violations, worst slew slack %.1f ps, %d cells added" \
    $slew_margin $slew_after $cap_after [sta::max_slew_check_slack] [expr {$insts_after - $insts_before}]]
report_worst_slack -max
report_worst_slack -min
report_tns

# A slew or capacitance violation left here reaches sign-off's electrical check, which decides.
if {$slew_after > 0 || $cap_after > 0} {
    puts "post_grt: violations remain after the repair"
    report_check_types -max_slew -max_capacitance -violators
}

write_guides $::env(RESULTS_DIR)/route.guide
