# SRAM CLOCK PINS
# Each SRAM joins the tree leaf net of the nearest scan flop, or its old net where no leaf is found.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    set pin_box [$pin getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && [string match "clknet*" [$leaf getName]]} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $pin connect $best
}

# TIMING REPAIR
# Port budgets count from the built tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
