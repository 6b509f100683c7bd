# INPUTS
foreach name {REPORT_ODB REPORT_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "hold_estimate: $name does not name a readable file"
    }
}
if {![info exists ::env(REPORT_CSV)] || $::env(REPORT_CSV) eq ""} {
    error "hold_estimate: REPORT_CSV is not set"
}
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    error "hold_estimate: cannot read $spef"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# LIBRARIES
# Fast corner only, so every slack below is the FF one and no corner mixing can occur
foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
            OA_${vt}VT_FF_nldm_211120.lib.gz SIMPLE_${vt}VT_FF_nldm_211120.lib.gz SEQ_${vt}VT_FF_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN AND PARASITICS
read_db $::env(REPORT_ODB)
if {[ord::get_db_block] eq "NULL"} {
    error "hold_estimate: no block in $::env(REPORT_ODB)"
}
read_sdc $::env(REPORT_SDC)
if {![llength [all_clocks]]} {
    error "hold_estimate: no clock defined by $::env(REPORT_SDC)"
}
if {$spef ne ""} {
    read_spef $spef
    report_parasitic_annotation
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ENDPOINTS
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
lappend flops {*}[get_cells -hierarchical -filter "ref_name =~ DFF*"]
set rams [get_cells -hierarchical -filter "is_memory"]
if {![llength $flops] || ![llength $rams]} {
    error "hold_estimate: [llength $flops] flops and [llength $rams] SRAMs in [file tail $::env(REPORT_ODB)]"
}
set endpoints [get_pins -of_objects $flops -filter "lib_pin_name == D || lib_pin_name == SI"]
foreach pin [get_pins -of_objects $rams -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
        lappend endpoints $pin
    }
}

# WORST HOLD PATHS
set path_ends [find_timing_paths -path_delay min -to $endpoints \
    -group_path_count [llength $endpoints] -endpoint_path_count 1]
if {![llength $path_ends]} {
    error "hold_estimate: no hold path ends at the [llength $endpoints] register endpoints"
}

# The data part runs from the startpoint to the endpoint. The path pins come endpoint first and carry on
# through the launch clock tree, so the walk stops at the startpoint, and the pin after it is the launch clock pin.
proc net_name {pin} {
    set net [$pin net]
    return [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
}

set rows [dict create]
foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set pins [[$path_end path] pins]
    set start_index [lsearch -exact $pins $startpoint]
    if {$start_index < 1} {
        error "hold_estimate: the path to [get_full_name $endpoint] does not pass its startpoint"
    }
    set cells {}
    set masters {}
    foreach pin [lrange $pins 1 $start_index] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[lindex $cells 0] ne $name} {
            set cells [linsert $cells 0 $name]
            set masters [linsert $masters 0 [get_property $inst ref_name]]
        }
    }
    set launch_clock_net ""
    set launch_clock_pin [lindex $pins [expr {$start_index + 1}]]
    if {$launch_clock_pin ne "" && ![$startpoint is_top_level_port]} {
        set launch_clock_net [net_name $launch_clock_pin]
    }
    set capture_clock_net ""
    foreach pin [get_pins -of_objects [$endpoint instance]] {
        if {[get_property $pin is_clock]} {
            set capture_clock_net [net_name $pin]
        }
    }
    dict set rows [get_full_name $endpoint] [list [format %.2f [get_property $path_end slack]] \
        [format %.2f [expr {[$path_end data_arrival_time] * 1e12}]] \
        [format %.2f [expr {[$path_end data_required_time] * 1e12}]] \
        [get_full_name $startpoint] $launch_clock_net $capture_clock_net [join $cells " "] [join $masters " "]]
}

# CSV
proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

set temporary $::env(REPORT_CSV).partial
set csv [open $temporary w]
puts $csv "endpoint,slack_ps,arrival_ps,required_ps,startpoint,launch_clock_net,capture_clock_net,cells,masters"
set untimed 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[dict exists $rows $name]} {
        puts $csv [join [lmap field [list $name {*}[dict get $rows $name]] {csv_field $field}] ,]
    } else {
        incr untimed
        puts $csv "[csv_field $name],,,,,,,,"
    }
}
close $csv
file rename -force $temporary $::env(REPORT_CSV)

puts "hold_estimate: [file tail $::env(REPORT_ODB)],\
 [expr {$spef eq "" ? "estimated parasitics" : "parasitics [file tail $spef]"}], fast corner"
puts "hold_estimate: [llength $endpoints] register endpoints, [dict size $rows] with a hold path, $untimed untimed"
