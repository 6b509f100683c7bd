source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# Sign-off's own parasitics of each corner when given (ECO_SPEF_SLOW, ECO_SPEF_FAST), so that the repair sees
# the slack that sign-off saw; else one extraction read at both corners.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
    write_spef $spef
    read_spef $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ROUTING VIOLATIONS
# The router stops after a fixed number of passes (DETAILED_ROUTE_END_ITERATION), so its report may still
# list violations. Every signal net that it names there loses its wires and is routed again below. A report
# line that is neither a violation's type, its sources nor its box stops the stage.
proc drc_nets {report} {
    set nets [dict create]
    set count 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string match "srcs:*" $line]} {
            foreach src [lrange $line 1 end] {
                if {[string match "net:*" $src]} {
                    dict set nets [string range $src 4 end] 1
                }
            }
        } elseif {$line ne "" && ![string match "bbox*" $line] && ![string match "congestion information*" $line]} {
            close $file
            error "eco: unread line in $report: $line"
        }
    }
    close $file
    puts "eco: $count routing violations on [dict size $nets] nets in $report"
    return [dict keys $nets]
}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
    error "eco: no routing report $drc_report"
}
set violation_nets {}
foreach name [drc_nets $drc_report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend violation_nets $net
    }
}

set setup_failing [expr {[sta::worst_slack_cmd max] < 0}]
set hold_failing [expr {[sta::worst_slack_cmd min] < 0}]
if {!$setup_failing && !$hold_failing && [llength $violation_nets] == 0} {
    puts "eco: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# REPAIR
# Cells that stay put are locked, so that detailed placement moves only new and resized cells.
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {$hold_failing} {
    repair_timing -hold -hold_margin 5 -verbose
}
if {$setup_failing} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 500 -verbose
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $violation_nets {
    dict set touched [$net getName] $net
}
puts "eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
