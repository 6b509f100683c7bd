# DATA SLEW AFTER THE REPAIR
# The repaired and routed database with its own extraction: every pin must lie at or under its slew limit at
# both corners, or the stage fails. Setup and hold are printed for the record; sign-off decides on them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_slew.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
source $::env(FLOW_DIR)/slew_pins.tcl
set_propagated_clock [all_clocks]
if {![info exists ::env(SLEW_SPEF)] || ![file readable $::env(SLEW_SPEF)]} {
    error "slew check: no parasitics file of the repaired database (SLEW_SPEF)"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLEW_SPEF)
}

set report [open $::env(REPORTS_DIR)/5_5_slew_check.rpt w]
set over 0
foreach scene {slow fast} {
    set violators [slew_violators $scene $::env(REPORTS_DIR)/5_5_slew_after_$scene.rpt]
    incr over [llength $violators]
    set scene_ptr [sta::find_scene $scene]
    set line [format "%-4s %3d pins over the slew limit; setup worst %7.1f ps, hold worst %7.1f ps" $scene \
        [llength $violators] [expr {[sta::worst_slack_scene $scene_ptr max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene_ptr min] * 1e12}]]
    puts "slew check: $line"
    puts $report $line
    foreach entry $violators {
        lassign $entry name slew limit
        puts $report [format "  %-48s %7.1f ps (limit %.1f)" $name $slew $limit]
    }
}

# The worst pins under the limit: a design-wide bound at half the limit lists them, worst first.
set_max_transition 160 [current_design]
foreach scene {slow fast} {
    set worst {"" 0 0}
    foreach entry [slew_violators $scene $::env(REPORTS_DIR)/5_5_slew_half_$scene.rpt] {
        if {[lindex $entry 1] > [lindex $worst 1]} {
            set worst $entry
        }
    }
    lassign $worst name slew
    set line [format "%-4s worst data slew %.1f ps at %s" $scene $slew $name]
    puts "slew check: $line"
    puts $report $line
}
close $report
if {$over > 0} {
    error "slew check: $over pins over their slew limit after the repair (5_5_slew_check.rpt)"
}
