set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# SLOW CORNER VIEWS
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CHECK_ODB)

# CONSTRAINTS
# Every object that the constraints name must exist, so any warning while they are read fails the check.
if {$mode eq "signoff_func" || $mode eq "shift"} {
    set ::env(SIGNOFF_MODE) $mode
}
set sdc [expr {$mode eq "shift" ? "shift.sdc" : "func.sdc"}]
set log_file [file join $::env(CHECK_LOG_DIR) sdc_$mode.log]
log_begin $log_file
read_sdc $project/constraints/$sdc
log_end
set log [open $log_file]
foreach line [split [read $log] \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "reading $sdc: $line"
    }
}
close $log

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $log_file.setup
set log [open $log_file.setup]
set setup_report [string trim [read $log]]
close $log
if {$setup_report ne ""} {
    puts $setup_report
    fail "check_setup in $mode mode is not clean"
}

if {$mode eq "func"} {
    # MACRO LEGALITY
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
            fail "[$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is not fixed"
        }
    }
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # SUPPLIES
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        fail "[llength $floating] supply pins are on no net, first [lrange $floating 0 4]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }

    # SRAM SUPPLY PINS
    # check_power_grid passes a macro whose pin rows are joined by one via, so every M4 row of every SRAM must
    # carry a via of its own net.
    foreach net_name {VDD VSS} {
        set cuts {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] origin_x origin_y
            set width [[$inst getMaster] getWidth]
            set bbox [$inst getBBox]
            set near {}
            foreach cut $cuts {
                lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
                if {$cut_x0 < [$bbox xMax] && [$bbox xMin] < $cut_x1 && $cut_y0 < [$bbox yMax] && [$bbox yMin] < $cut_y1} {
                    lappend near $cut
                }
            }
            set rows 0
            set bare 0
            foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$inst getOrient] eq "MY"} {
                        set x0 [expr {$origin_x + $width - [$geometry xMax]}]
                        set x1 [expr {$origin_x + $width - [$geometry xMin]}]
                    } else {
                        set x0 [expr {$origin_x + [$geometry xMin]}]
                        set x1 [expr {$origin_x + [$geometry xMax]}]
                    }
                    set y0 [expr {$origin_y + [$geometry yMin]}]
                    set y1 [expr {$origin_y + [$geometry yMax]}]
                    incr rows
                    set joined 0
                    foreach cut $near {
                        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
                        if {$cut_x0 < $x1 && $x0 < $cut_x1 && $cut_y0 < $y1 && $y0 < $cut_y1} {
                            set joined 1
                            break
                        }
                    }
                    if {!$joined} {
                        incr bare
                    }
                }
            }
            if {$bare} {
                fail "[$inst getName] has $bare of $rows $net_name rows without a via"
            } else {
                puts "[$inst getName] $net_name: $rows rows, each with a via"
            }
        }
    }
}

if {$failures} {
    puts "placed design check ($mode): $failures failures"
    exit 1
}
puts "placed design check ($mode): pass"
