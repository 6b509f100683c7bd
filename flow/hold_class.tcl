# HOLD MARGIN BY CLASS
# The flow's 20 ps hold margin (HOLD_SLACK_MARGIN) stands for the gap between the stage's estimated wires and
# the routed ones, and two classes of endpoint have a gap of their own. Two thirds of the hold buffers sat on
# scan links between two flops of one clock leaf, whose clocks differ by under 4 ps: an SDFH link from QN to SI
# has only 15 to 20 ps of hold slack at the fast corner, and the 20 ps margin buffered nearly every one. On the
# fifth route the gap was at most 9.6 ps for this class (99.9% of links within 6.3 ps), against 28.5 ps for
# scan links between leaves and 17.8 ps for data inputs (runs/sixth_route.rst, routed hold against its
# estimate). These links get HOLD_SLACK_MARGIN_SAME_LEAF.
#
# repair_timing takes one margin, so each class is repaired in a step of its own: its pins are taken out of
# the hold checks while the stage's own repair runs (hold_class_exclude), and put back and repaired with the
# class margin after it (hold_class_repair). The exceptions live only in the session that sets them and are
# removed before the stage writes its constraints.

# A link is a chain of buffers (none at the tree stage, hold buffers later) from the QN of one SDFH to the SI of
# the next. The class holds the SI pins whose launching flop has the same clock net as the capturing one.
proc hold_class_same_leaf_inputs {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
        set inst [sta::sta_to_db_inst $cell]
        set clock [[$inst findITerm CLK] getNet]
        set net [[$inst findITerm SI] getNet]
        if {$clock eq "NULL" || $net eq "NULL"} continue
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    break
                }
            }
            # A chain's first SI comes from a port.
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                set net [[$driver findITerm A] getNet]
                if {$net eq "NULL"} break
                continue
            }
            if {[string match SDFH* $master]} {
                set launch_clock [[$driver findITerm CLK] getNet]
                if {$launch_clock ne "NULL" && [$launch_clock getName] eq [$clock getName]} {
                    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
                }
            }
            break
        }
    }
    return $pins
}

# SRAM inputs want 50 ps of hold, and their writers sit behind clock gates. On the eighth route those
# writers' clocks arrived 23 to 28 ps earlier on routed wires than the tree stage and global route estimated
# (the gated nets were estimated at 1.5 to 2 times their extracted capacitance), while the SRAMs' own clock
# paths moved by 2 to 3 ps. Their inputs get HOLD_SLACK_MARGIN_SRAM, by a hold uncertainty on the SRAM clock
# pins that exceeds the clock's own by the difference of the two margins, so that the stage's repair covers
# them. A false path on every other endpoint would do the same, but unset_path_exceptions then also takes back
# the constraints' own hold exceptions between the two clocks.
proc hold_class_sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == clk"]
        }
    }
    if {![llength $pins]} {
        error "hold_class: no SRAM clock pin was found"
    }
    return $pins
}

proc hold_class_margin {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "hold_class: $variable is not set"
    }
    return $::env($variable)
}

proc hold_class_exclude {} {
    set margin [hold_class_margin HOLD_SLACK_MARGIN_SAME_LEAF]
    set ::hold_class_pins [hold_class_same_leaf_inputs]
    if {![llength $::hold_class_pins]} {
        error "hold_class: no scan link within one clock leaf was found"
    }
    set_false_path -hold -to $::hold_class_pins
    puts "hold_class: [llength $::hold_class_pins] scan inputs within one clock leaf left out of the\
 ${::env(HOLD_SLACK_MARGIN)} ps hold repair, for one of $margin ps after it"

    # The clock's own hold uncertainty is read off one SRAM input's hold check.
    set ::hold_class_sram_clocks [hold_class_sram_clock_pins]
    set sram [lindex [get_cells -of_objects [lindex $::hold_class_sram_clocks 0]] 0]
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins -of_objects $sram -filter "direction == input && lib_pin_name != clk"] \
        -format full_clock_expanded -digits 3
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report -> clock_uncertainty]} {
        error "hold_class: no clock uncertainty in the hold check of [get_full_name $sram]"
    }
    set uncertainty [expr {$clock_uncertainty + [hold_class_margin HOLD_SLACK_MARGIN_SRAM] - $::env(HOLD_SLACK_MARGIN)}]
    set_clock_uncertainty -hold $uncertainty $::hold_class_sram_clocks
    puts "hold_class: [llength $::hold_class_sram_clocks] SRAM clock pins take a hold uncertainty of $uncertainty ps\
 (clock $clock_uncertainty ps), for a margin of [hold_class_margin HOLD_SLACK_MARGIN_SRAM] ps on their inputs"
}

proc hold_class_repair {} {
    if {![info exists ::hold_class_pins]} {
        error "hold_class: hold_class_exclude did not run in this session"
    }
    set margin [hold_class_margin HOLD_SLACK_MARGIN_SAME_LEAF]
    unset_path_exceptions -hold -to $::hold_class_pins
    set buffers_before [llength [get_cells -quiet hold*]]
    repair_timing -hold -hold_margin $margin -verbose
    set added [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
    puts "hold_class: repaired [llength $::hold_class_pins] scan inputs within one clock leaf at $margin ps,\
 $added hold buffers added"
    unset ::hold_class_pins
    unset_clock_uncertainty -hold $::hold_class_sram_clocks
    unset ::hold_class_sram_clocks
}
