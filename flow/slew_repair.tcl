# DATA SLEW REPAIR ON THE ROUTED DATABASE
# The last repair of data slew before this stage runs at global route, on estimated wires. On the extracted
# routed wires a net with many loads spread over a wide area can still build its slew past the limit along
# the wire, away from its driver. This session finds every such net by the timer's own slew check on the
# extraction of the ECO stage's database, at both corners, splits its loads among new buffers placed among
# them, and leaves the nets it touched to be routed again by flow/slew_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
source $::env(FLOW_DIR)/slew_pins.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

if {![info exists ::env(SLEW_SPEF)] || ![file readable $::env(SLEW_SPEF)]} {
    error "slew: no parasitics file of the ECO stage's database (SLEW_SPEF)"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLEW_SPEF)
}

# SETTINGS
# A net is split when one of its pins lies within SLEW_ECO_MARGIN percent of its limit or over it, so that the
# wires routed again around it cannot take a pin of it over. Each new buffer drives at most SLEW_ECO_MAX_LOADS
# of the net's loads.
foreach name {SLEW_ECO_MARGIN SLEW_ECO_MAX_LOADS SLEW_ECO_BUFFER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slew: $name is not set"
    }
}
set margin $::env(SLEW_ECO_MARGIN)
set max_loads $::env(SLEW_ECO_MAX_LOADS)
set buffer_master [$db findMaster $::env(SLEW_ECO_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "slew: no cell $::env(SLEW_ECO_BUFFER)"
}
if {$max_loads < 2} {
    error "slew: SLEW_ECO_MAX_LOADS must be at least 2"
}

# VIOLATORS
# The limits are the Liberty's (320 ps on every pin of the kit's cells). A design-wide bound below them by the
# margin makes the same check list the pins within the margin too.
set report_dir $::env(REPORTS_DIR)
set limit_ps ""
foreach scene {slow fast} {
    foreach entry [slew_violators $scene $report_dir/5_5_slew_before_$scene.rpt] {
        lassign $entry name slew limit
        set limit_ps [expr {$limit_ps eq "" ? $limit : min($limit_ps, $limit)}]
    }
}
if {$limit_ps eq ""} {
    set limit_ps [expr {[sta::max_slew_check_limit] * 1e12}]
}
set bound [expr {$limit_ps * (1.0 - $margin / 100.0)}]
set_max_transition $bound [current_design]
puts [format "slew: limit %.1f ps, nets split with a pin over %.1f ps (%s%% margin)" $limit_ps $bound $margin]

set nets [dict create]
foreach scene {slow fast} {
    set violators [slew_violators $scene $report_dir/5_5_slew_bound_$scene.rpt]
    puts "slew: $scene corner, [llength $violators] pins over [format %.1f $bound] ps"
    foreach entry $violators {
        lassign $entry name slew
        set iterm [violator_iterm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "slew: violator $name has no net"
        }
        set key [$net getName]
        if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
            dict set nets $key $slew
        }
    }
}
set_max_transition $limit_ps [current_design]

# CLUSTERS
# Loads are split by halves along the longer side of their bounding box until no part holds more than the
# bound. The order is set by name first, so that equal coordinates split the same way every run.
proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_loads {loads max} {
    if {[llength $loads] <= $max} {
        return [list $loads]
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max] \
        [split_loads [lrange $sorted $half end] $max]]
}

# FILL AND GLOBAL ROUTES
# The fill comes out so that the new buffers find free sites, and the global router records every net that
# the edits touch from here on.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# SPLITS
# Each part of a net's loads moves to a new net driven by a new buffer at the part's centre, and the buffer's
# input stays on the old net. A net whose loads form one part gets one buffer halfway between its driver and
# the loads' centre, as a repeater.
set new_insts {}
set touched_nets [dict create]
set index 0
set summary {}
set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] {
    dict set clock_nets [$clock_net getName] 1
}
foreach key [lsort [dict keys $nets]] {
    set net [$block findNet $key]
    if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $key]} {
        error "slew: clock net $key is over the data slew bound; the clock tree stages own it"
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getName] {*}[load_point $iterm] $iterm]
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        error "slew: net $key has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports; only nets with one cell driver are split"
    }
    set driver [lindex $drivers 0]
    set parts [split_loads [lsort -index 0 $loads] $max_loads]
    dict set touched_nets $key $net
    foreach part $parts {
        incr index
        while {[$block findInst slew_buffer_$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$index]
        set part_net [odb::dbNet_create $block slew_net_$index]
        set x 0
        set y 0
        foreach entry $part {
            lassign $entry name load_x load_y iterm
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $part_net
        }
        set x [expr {$x / [llength $part]}]
        set y [expr {$y / [llength $part]}]
        if {[llength $parts] == 1} {
            lassign [load_point $driver] driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set touched_nets [$part_net getName] $part_net
    }
    lappend summary [format "slew: %-24s %3d loads, worst %.1f ps, driver %s (%s), %d buffers" $key [llength $loads] \
        [dict get $nets $key] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $parts]]
}
puts [join $summary \n]
puts "slew: [dict size $nets] nets split with [llength $new_insts] buffers"

# PLACEMENT
# Every other cell is locked while the new buffers are legalized, so that only they move.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "slew: %-18s %-20s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# GLOBAL ROUTES OF THE TOUCHED NETS
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "slew: [dict size $touched_nets] nets to route again"
global_route -end_incremental

set report [open $report_dir/5_5_slew_repair.rpt w]
puts $report [format "Data slew repair on the routed database: limit %.1f ps, nets split with a pin over %.1f ps" \
    $limit_ps $bound]
puts $report [join $summary \n]
puts $report "[dict size $nets] nets split with [llength $new_insts] buffers of [$buffer_master getName], at most $max_loads loads each"
close $report

write_db $::env(RESULTS_DIR)/5_5_slew_placed.odb
