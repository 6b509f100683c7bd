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

# PORT BUFFERS
# Every signal port meets one buffer and nothing else, so that the block's pins see one known cell. Timing
# repair may remove a port's buffer; each port whose net reaches other cells gets a new one below.
proc is_buffer {iterm} {
    return [string match "BUF*" [[[$iterm getInst] getMaster] getName]]
}
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength [$net getBTerms]] == 1 && [llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
        continue
    }
    lappend unbuffered_ports $bterm
}
puts "eco: [llength $unbuffered_ports] ports without their own buffer"

set setup_failing [expr {[sta::worst_slack_cmd max] < 0}]
set hold_failing [expr {[sta::worst_slack_cmd min] < 0}]
if {!$setup_failing && !$hold_failing && [llength $violation_nets] == 0 && [llength $unbuffered_ports] == 0} {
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
set core [$block getCoreArea]
foreach bterm $unbuffered_ports {
    set net [$bterm getNet]
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set inner [odb::dbNet_create $block "port_net_$tag"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_$tag"]
    if {[$bterm getIoType] eq "INPUT"} {
        # The port keeps its net and drives the buffer; the cells move to the buffer's output.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        # The driver keeps its net and its other loads; the port moves to the buffer's output.
        $bterm disconnect
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: buffer for port $name"
}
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
set pins_file $::env(FLOW_DIR)/eco_pins.txt
set file [open $pins_file r]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set cut [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $line in $pins_file"
    }
    set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no connected pin $line in $pins_file"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
}
close $file
puts "eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
# The routing layers are the floorplan's, kept in the database; the passes end where the route stage's do.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
