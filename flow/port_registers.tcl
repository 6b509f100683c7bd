# PORT REGISTERS
# Registers on a timed path from an input port or to an output port, by clock, with the late rise arrival at each
# one's clock pin and its database instance. Scan ports are left out when asked, and so are the ports that the functional mode holds
# constant and the resets, whose paths run to every register. Clock gates and macros are not registers here.
proc port_registers {with_scan} {
    set skip {clk reg_clk rst_n reg_rst_n scan_en test_mode}
    if {!$with_scan} {
        lappend skip scan_in scan_out
    }
    set inputs [lmap port [all_inputs] {
        expr {[regsub {\[.*} [get_full_name $port] {}] in $skip ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] {
        expr {[regsub {\[.*} [get_full_name $port] {}] in $skip ? [continue] : $port}
    }]

    # Every end is read before any arrival, because a query of the timer can free the path ends.
    set pins {}
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path_end endpoint]
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 100 -unique_paths_to_endpoint] {
        lappend pins [get_property $path_end startpoint]
    }
    set found [dict create]
    foreach pin $pins {
        port_register_add found $pin
    }
    return $found
}

proc port_register_add {found_name pin} {
    upvar 1 $found_name found
    if {[$pin is_top_level_port]} return
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![string match DFF* $master] && ![string match SDFH* $master]} return
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/CLK]
    set clocks [get_property $clock_pin clocks]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[llength $clocks] != 1 || $arrival eq ""} {
        error "port_registers: $name/CLK has [llength $clocks] clocks and arrival '$arrival'"
    }
    dict set found $name [list [get_full_name [lindex $clocks 0]] $arrival [sta::sta_to_db_inst $inst]]
}

proc port_register_mean {registers clock} {
    set arrivals {}
    dict for {name entry} $registers {
        lassign $entry register_clock arrival
        if {$register_clock eq $clock} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "port_registers: no port register of $clock"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc port_register_summary {registers} {
    set lines {}
    foreach clock [lsort -unique [lmap entry [dict values $registers] {lindex $entry 0}]] {
        set mean [port_register_mean $registers $clock]
        set worst 0.0
        set worst_name ""
        set count 0
        dict for {name entry} $registers {
            lassign $entry register_clock arrival
            if {$register_clock ne $clock} continue
            incr count
            if {abs($arrival - $mean) > abs($worst)} {
                set worst [expr {$arrival - $mean}]
                set worst_name $name
            }
        }
        lappend lines [format "%s: %d port registers, mean arrival %.1f ps, farthest %s at %+.1f ps" $clock $count \
            $mean $worst_name $worst]
    }
    return $lines
}
