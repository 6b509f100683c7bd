set project [file normalize [file dirname [info script]]/..]
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# LISTED MISSES
# A failure whose message is listed word for word still prints, as a miss, and does not fail the check. A listed
# miss that no longer occurs fails it, so the list follows the design.
set listed [dict create]
set misses_file $project/scripts/check_floorplan_misses.txt
if {[info exists ::env(CHECK_MISSES)]} {
    set misses_file $::env(CHECK_MISSES)
}
set misses [open $misses_file]
foreach line [split [read $misses] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^([^\t]+)\t+(\S.*)$} $line -> message reason]} {
        puts "FAIL: unparsed line in the list of misses: $line"
        incr failures
        continue
    }
    dict set listed $message 0
}
close $misses

proc fail {message} {
    global failures listed
    if {[dict exists $listed $message]} {
        puts "MISS (listed): $message"
        dict incr listed $message
        return
    }
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> key value]} {
        dict set settings $key [string trim $value]
    }
}
close $config

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.0) > 0.01} {
    fail "core is [format %.3f $aspect]:1, not 2:1"
}
set sizes [open $::env(CHECK_REPORTS)/floorplan_size.txt]
set size_report [read $sizes]
close $sizes
regexp {utilization_pct (\S+)} $size_report -> start_utilization
if {abs($start_utilization - 52.0) > 0.5} {
    fail "starting utilization is $start_utilization%, not 52%"
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
        dict incr flavours $flavour
        incr cells
    }
    set cell_area [expr {$cell_area + $area}]
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "core %.3f x %.3f um, start utilization %s%%, placed utilization %.1f%%" $core_width $core_height \
    $start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "placed cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours SL] $slvt_share]
if {$slvt_share > 25.0} {
    fail "SLVT holds [format %.1f $slvt_share]% of the cells, over 25%"
}

# MACROS AND KEEP-OUTS
set combiner {}
set estimate {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend combiner $inst }
    if {$master eq "fakeram7_128x64"} { lappend estimate $inst }
}
if {[llength $combiner] != 5 || [llength $estimate] != 2} {
    fail "expected 5 combiner and 2 estimate SRAMs, found [llength $combiner] and [llength $estimate]"
}
set boxes {}
foreach inst [concat $combiner $estimate] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is oriented [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {([$box xMin] % 48) != 0 || ([$box yMin] % 48) != 0} {
        fail "$name origin is off the 48 nm track grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
foreach inst $combiner {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        fail "[$inst getName] is not flush with the south core edge"
    }
    if {[[$inst getBBox] xMin] < [$core xMin] + [$core dx] / 2} {
        fail "[$inst getName] lies outside the east half"
    }
}
set combiner_left [lsort -integer -index 0 [lmap inst $combiner {list [[$inst getBBox] xMin] [$inst getOrient]}]]
if {[lmap item $combiner_left {lindex $item 1}] ne {R0 MY R0 MY R0}} {
    fail "combiner SRAMs from west to east are [lmap item $combiner_left {lindex $item 1}], not R0 MY R0 MY R0"
}
set halo [expr {int(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach entry $boxes {
        lassign $entry name box
        if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
            [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
            fail "[$inst getName] lies inside the keep-out of $name"
        }
    }
}

# PINS
set north [list desc_valid desc_ready {*}[bus desc_data 68] re_valid re_ready {*}[bus re_tag 16] \
    {*}[bus re_lane0_data 48] {*}[bus re_lane1_data 48] llr_valid llr_ready {*}[bus llr_tag 16] \
    {*}[bus llr_lane0_data 48] {*}[bus llr_lane1_data 48]]
set west [list clk rst_n reg_clk reg_rst_n cfg_req cfg_write {*}[bus cfg_addr 8] {*}[bus cfg_wdata 32] cfg_ack \
    {*}[bus cfg_rdata 32] test_mode scan_en {*}[bus scan_in 16] {*}[bus scan_out 16]]
set die [$block getDieArea]
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
}
set previous -1
foreach name $north {
    lassign [pin_place $name] x y layer
    if {$x eq "" || $y != [$die yMax] && abs($y - [$die yMax]) > 1000} {
        fail "$name is not on the north edge"
        continue
    }
    if {$x <= $previous} {
        fail "$name is out of order on the north edge"
    }
    set previous $x
}
set previous [expr {[$die yMax] + 1}]
foreach name $west {
    lassign [pin_place $name] x y layer
    if {$x eq "" || $x > 1000} {
        fail "$name is not on the west edge"
        continue
    }
    if {$y >= $previous} {
        fail "$name is out of order on the west edge"
    }
    set previous $y
}
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]
if {[llength [concat $north $west]] != [llength $signal_ports]} {
    fail "the design has [llength $signal_ports] signal ports, the pin plan [llength [concat $north $west]]"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
foreach bterm $signal_ports {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 7} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SUPPLY LAYERS
# Straps lie on M8 and M9 only. From M3 to M7 a supply net may hold only the landing pads of its via stacks,
# so any shape there longer than a micron counts as a strap taken from the signal layers.
proc via_cut {sbox} {
    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { return [list $via [$layer getName]] }
    }
    return [list $via ""]
}

set m7 [$tech findLayer M7]
set m7_columns {}
set rails [dict create]
set straps [dict create]
set cuts [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    set strap_layers {}
    set signal_layer_straps [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [via_cut $sbox] via cut
                lassign [$sbox getViaXY] x y
                dict lappend cuts $net_name/$cut [list $x $y]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} { lappend m7_columns [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
                }
                continue
            }
            set layer [$sbox getTechLayer]
            set level [$layer getRoutingLevel]
            set longest [expr {max([$sbox getDX], [$sbox getDY])}]
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {$layer eq $m7} { lappend m7_columns [list [$sbox xMin] [$sbox xMax]] }
            if {[$layer getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} { dict lappend rails $net_name $rect }
            if {[$layer getName] eq "M9" && [$sbox getWireShapeType] eq "STRIPE"} { dict lappend straps $net_name $rect }
            if {$level >= 3 && $level <= 7 && $longest > $dbu} {
                dict incr signal_layer_straps [$layer getName]
            } elseif {$longest >= 2 * $dbu && [$layer getName] ni $strap_layers} {
                lappend strap_layers [$layer getName]
            }
        }
    }
    dict for {layer count} $signal_layer_straps {
        fail "$net_name has $count straps on $layer, where only via-stack pads may lie"
    }
    foreach layer $strap_layers {
        if {$layer ni {M1 M2 M8 M9}} {
            fail "$net_name is drawn on $layer"
        }
    }
    foreach layer {M1 M2 M9} {
        if {$layer ni $strap_layers} {
            fail "$net_name has nothing on $layer"
        }
    }
}

# M7 TRACKS
# A track is lost where a wire on it would come closer than the spacing to a supply shape.
set keepout [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set lost [dict create]
foreach column $m7_columns {
    lassign $column x0 x1
    set first [lsearch -bisect -integer $tracks [expr {$x0 - $keepout}]]
    if {$first < 0 || [lindex $tracks $first] <= $x0 - $keepout} { incr first }
    for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] < $x1 + $keepout} {incr index} {
        dict set lost $index 1
    }
}
puts "M7 tracks under supply shapes: [dict size $lost] of [llength $tracks] ([format %.1f [expr {100.0 * [dict size $lost] / [llength $tracks]}]]%)"

# STACKS
# Every rail and every SRAM supply row that runs under a strap of its net for 0.2 um or more has a stack there.
proc overlap {rect strap} {
    expr {min([lindex $rect 2], [lindex $strap 2]) - max([lindex $rect 0], [lindex $strap 0])}
}

proc missing_stacks {net_name rects cut label} {
    global straps cuts dbu
    set stacks [dict create]
    foreach point [expr {[dict exists $cuts $net_name/$cut] ? [dict get $cuts $net_name/$cut] : {}}] {
        dict lappend stacks [lindex $point 1] [lindex $point 0]
    }
    set missing 0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach strap [dict get $straps $net_name] {
            if {[overlap $rect $strap] < 0.2 * $dbu} continue
            set found 0
            dict for {y xs} $stacks {
                if {$y < $y0 || $y > $y1} continue
                foreach x $xs {
                    if {$x >= max($x0, [lindex $strap 0]) && $x <= min($x1, [lindex $strap 2])} { set found 1; break }
                }
                if {$found} break
            }
            if {!$found} {
                incr missing
                if {$missing <= 5} {
                    fail "$net_name $label at ([um $x0], [um $y0]) has no stack under the strap at x [um [lindex $strap 0]]"
                }
            }
        }
    }
    if {$missing > 5} { fail "$net_name: [expr {$missing - 5}] more $label crossings without a stack" }
}

foreach net_name {VDD VSS} {
    if {![dict exists $rails $net_name] || ![dict exists $straps $net_name]} continue
    missing_stacks $net_name [dict get $rails $net_name] V2 rail
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set mterm [$master findMTerm $net_name]
        if {$mterm eq "NULL"} continue
        set origin_x [[$inst getBBox] xMin]
        set origin_y [[$inst getBBox] yMin]
        set orient [$inst getOrient]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set x0 [$box xMin]
                set x1 [$box xMax]
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
                }
                lappend rows [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
            }
        }
    }
    missing_stacks $net_name $rows V4 "SRAM row"
}

# SCAN CHAINS
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input {CLK A} {
                set pin [[$candidate getInst] findITerm $input]
                if {$pin ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}
# Repair may have buffered a link, so a link is followed through buffers and inverters. A chain's last link
# to its scan_out buffer at the west edge can cross the die, and nine buffers on it were seen.
proc chain_loads {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set ended 0
    while {1} {
        set loads [chain_loads $net 16]
        set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
        if {[list port "scan_out\[$chain\]"] in $loads} {
            set ended 1
        }
        if {[llength $flops] != 1} {
            if {[llength $flops] > 1} {
                fail "chain $chain forks after $length flops"
            }
            break
        }
        set next [lindex $flops 0]
        if {[dict exists $chained [$next getName]]} {
            fail "[$next getName] sits in two chains"
            break
        }
        dict set chained [$next getName] $chain
        set domain [clock_port [$next findITerm CLK]]
        if {$domain ni $domains} { lappend domains $domain }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    set expected [expr {$chain == 0 ? "reg_clk" : "clk"}]
    if {$domains ne [list $expected]} {
        fail "chain $chain is clocked by {$domains}, not $expected"
    }
    puts "chain $chain: $length flops on $domains"
}
source flow/synchronizers.tcl
set synchronizer [synchronizer_stages $block]

# On a routed database hold repair puts delay cells and buffers between a synchronizer's stages, so the
# second stage is also searched through a short chain of them.
proc stage_behind {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops [$inst getName]
        } elseif {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[stage_behind [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $flops
}
foreach inst [$block getInsts] {
    if {[string match *sync_stage1* [$inst getName]]} {
        foreach stage [stage_behind [[$inst findITerm QN] getNet] 6] {
            if {$stage ni $synchronizer} {
                lappend synchronizer $stage
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set sync [expr {[$inst getName] in $synchronizer}]
    if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
        fail "[$inst getName] is in no chain"
    }
    if {[string match DFF* $master] && !$sync} {
        fail "[$inst getName] is not a scan flop"
    }
    if {[string match SDF* $master] && $sync} {
        fail "synchronizer stage [$inst getName] is a scan flop"
    }
}
puts "synchronizer stages kept plain: [llength $synchronizer]"

dict for {message count} $listed {
    if {$count == 0} {
        puts "FAIL: listed miss no longer occurs: $message"
        incr failures
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
