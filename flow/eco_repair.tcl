source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED DESIGN RULES
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_ROUTED)
}
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "eco_repair: $slew_before slew and $cap_before capacitance violations on the extracted wires"
if {$slew_before == 0 && $cap_before == 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
    exit
}

# REPAIR
# Global routing is opened before the edits, so that only the nets they touch get new guides.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/pre_grt.tcl
global_route -start_incremental
repair_design_helper

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco_repair: [llength $changed] new or resized cells"

# PLACEMENT
# Every other cell is locked, so that legalization moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_repair: [dict size $nets] nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

source $::env(FLOW_DIR)/rail_vias_out.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
source $::env(FLOW_DIR)/rail_vias_in.tcl
dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
        error "eco_repair: $name has no wire after routing"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
