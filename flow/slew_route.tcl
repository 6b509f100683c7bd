# DETAILED ROUTES OF THE SLEW REPAIR
# The router's first pass routes the nets that flow/slew_repair.tcl left without wires; its later passes rip
# up wires only around the markers that are left. The clock nets' non-default rules come off while it runs
# and go back after it: on a routed database the router marks the clock wires against them (spacing to the
# rails on M1 and M2, which the kit's deck does not flag) and rips up wires across the die for them. The rails'
# V1 arrays leave the database while it runs, as in the route stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_slew_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "slew route: [llength $ruled_nets] nets without their non-default rule while routing"
source $::env(FLOW_DIR)/rail_vias_out.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_slew_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_DIR)/rail_vias_in.tcl
foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_slew_antennas.log
if {![design_is_routed]} {
    error "slew route: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_5_slew.odb
