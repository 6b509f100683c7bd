proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread pins evenly between two fractions of an edge, in the given order, each on a routing track.
# North runs west to east on M5, west runs north to south on M4.
proc place_edge {edge names from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    set step [expr {($to - $from) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set fraction [expr {$from + $index * $step}]
        if {$edge eq "north"} {
            set x [expr {0.012 + 0.048 * round(($fraction * $width - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.384} \
                -force_to_die_boundary
        } else {
            set y [expr {0.012 + 0.048 * round(((1.0 - $fraction) * $height - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.384 0.024} \
                -force_to_die_boundary
        }
        incr index
    }
}

# NORTH EDGE
place_edge north [list desc_valid desc_ready {*}[bus desc_data 68]] 0.02 0.17
place_edge north [list re_valid re_ready {*}[bus re_tag 16] {*}[bus re_lane0_data 48] {*}[bus re_lane1_data 48]] \
    0.20 0.48
place_edge north [list llr_valid llr_ready {*}[bus llr_tag 16] {*}[bus llr_lane0_data 48] {*}[bus llr_lane1_data 48]] \
    0.54 0.98

# WEST EDGE
place_edge west [list clk rst_n reg_clk reg_rst_n] 0.10 0.16
place_edge west [list cfg_req cfg_write {*}[bus cfg_addr 8] {*}[bus cfg_wdata 32] cfg_ack {*}[bus cfg_rdata 32]] \
    0.20 0.68
place_edge west [list test_mode scan_en {*}[bus scan_in 16] {*}[bus scan_out 16]] 0.72 0.95
