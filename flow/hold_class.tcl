# HOLD MARGIN BY CLASS
# Two thirds of the hold buffers sat on scan links between two flops of one clock leaf, whose clocks differ by
# under 4 ps: an SDFH link from QN to SI has only 15 to 20 ps of hold slack at the fast corner, and the flow's
# 20 ps margin (HOLD_SLACK_MARGIN) buffered nearly every one. The margin stands for the gap between the stage's
# estimated wires and the routed ones. On the fifth route that gap was at most 9.6 ps for this class (99.9% of
# links within 6.3 ps), against 28.5 ps for scan links between leaves and 17.8 ps for data and SRAM inputs
# (runs/sixth_route.rst, routed hold against its estimate). So these links get a margin of their own,
# HOLD_SLACK_MARGIN_SAME_LEAF, and every other endpoint keeps the flow's margin.
#
# repair_timing takes one margin, so the class is repaired in a step of its own: its SI pins are taken out of
# the hold checks while the stage's own repair runs (hold_class_exclude), and put back and repaired with the
# class margin after it (hold_class_repair). The exception lives only in the session that sets it and is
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

proc hold_class_margin {} {
    if {![info exists ::env(HOLD_SLACK_MARGIN_SAME_LEAF)] || $::env(HOLD_SLACK_MARGIN_SAME_LEAF) eq ""} {
        error "hold_class: HOLD_SLACK_MARGIN_SAME_LEAF is not set"
    }
    return $::env(HOLD_SLACK_MARGIN_SAME_LEAF)
}

proc hold_class_exclude {} {
    set margin [hold_class_margin]
    set ::hold_class_pins [hold_class_same_leaf_inputs]
    if {![llength $::hold_class_pins]} {
        error "hold_class: no scan link within one clock leaf was found"
    }
    set_false_path -hold -to $::hold_class_pins
    puts "hold_class: [llength $::hold_class_pins] scan inputs within one clock leaf left out of the\
 ${::env(HOLD_SLACK_MARGIN)} ps hold repair, for one of $margin ps after it"
}

proc hold_class_repair {} {
    if {![info exists ::hold_class_pins]} {
        error "hold_class: hold_class_exclude did not run in this session"
    }
    set margin [hold_class_margin]
    unset_path_exceptions -hold -to $::hold_class_pins
    set buffers_before [llength [get_cells -quiet hold*]]
    repair_timing -hold -hold_margin $margin -verbose
    set added [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
    puts "hold_class: repaired [llength $::hold_class_pins] scan inputs within one clock leaf at $margin ps,\
 $added hold buffers added"
    unset ::hold_class_pins
}
