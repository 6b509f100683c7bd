set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

proc snap {value pitch} {
    return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Follow a macro's read data forward, through the wrapper's register, to the first instance of a lane.
proc reading_lane {macro} {
    set frontier [lmap bit {0 20 40 63} {[$macro findITerm "rd_out\[$bit\]"] getNet}]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^lane([01])\.} [$inst getName] -> lane]} {
                    return $lane
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no lane reads [$macro getName]"
}

# Pins of both SRAMs sit on their west edge in R0 and on their east edge in MY. Their M4 pins fall on tracks when
# the origin is a multiple of 0.048 um, and 2.16 um is also a whole number of rows. Macros step by their width
# rounded up to that grid, so abutting backs keep a 32 nm gap.
set pin_grid 0.048
set row_grid 2.16
set macro_step [expr {$pin_grid * ceil(16.72 / $pin_grid)}]

# COMBINER SRAMS
# Five upright banks flush with the south and east core edges. From west to east: one R0 facing the lanes, then two
# pairs, MY and R0, around a shared pin channel. Backs abut.
set combiner [macros_of fakeram_256x128]
set combiner_width $macro_step
set channel [expr {$pin_grid * ceil(20.0 / $pin_grid)}]
set group_width [expr {5 * $combiner_width + 2 * $channel}]
set x [snap [expr {$core_x1 - $group_width}] $pin_grid]
set offsets [list 0 $combiner_width [expr {2 * $combiner_width + $channel}] [expr {3 * $combiner_width + $channel}] \
    [expr {4 * $combiner_width + 2 * $channel}]]
set orientations {R0 MY R0 MY R0}
foreach inst $combiner offset $offsets orientation $orientations {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] $core_y0] \
        -orientation $orientation
}

# ESTIMATE SRAMS
# Back to back in the middle third, just south of the core's middle, each with its pins toward its own lane.
set estimate_width $macro_step
set estimate_height 21.6
set middle_x [expr {($core_x0 + $core_width / 3.0 + $x) / 2.0}]
set estimate_y [snap [expr {($core_y0 + $core_y1) / 2.0 - $estimate_height - $core_y0}] $row_grid]
set estimate_y [expr {$core_y0 + $estimate_y}]
foreach inst [macros_of fakeram7_128x64] {
    if {[reading_lane $inst] == 0} {
        place_macro -macro_name [$inst getName] -orientation R0 \
            -location [list [expr {[snap $middle_x $pin_grid] - $estimate_width}] $estimate_y]
    } else {
        place_macro -macro_name [$inst getName] -orientation MY \
            -location [list [snap $middle_x $pin_grid] $estimate_y]
    }
}

foreach inst [concat $combiner [macros_of fakeram7_128x64]] {
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}]\
 [expr {[lindex [$inst getLocation] 1] / double($dbu)}]"
}
