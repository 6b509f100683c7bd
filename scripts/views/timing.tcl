suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# CONSTRAINTS
# The view is read alone and written back, so that the written copy can be compared with it.
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 3 $::env(VIEWS_READBACK)

# PARASITICS
# A cut-short SPEF can end without a parse error, so every driver that has a load must be annotated. Drivers left
# open (unused input ports, the tree's dummy loads) carry no wire and no SPEF entry.
read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
    error "parasitic annotation report not understood: [lindex $annotation 0]"
}
set missing {}
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
        [get_ports -quiet -of_objects $net -filter {direction == output}]]
    if {[llength $loads]} { lappend missing $name }
}
puts "$count drivers without parasitics, [llength $missing] of them with a load"
if {[llength $missing]} {
    error "[llength $missing] loaded drivers without parasitics in $::env(VIEWS_SPEF), first [lindex $missing 0]"
}

# SLACK
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set path $::env(VIEWS_PATH)
set check [dict get {max setup min hold} $path]
set worst [sta::worst_slack_cmd $path]
if {$worst > 1e-6} { error "no constrained $check path in mode $mode" }
set worst [sta::time_sta_ui $worst]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path]]
set failing [sta::endpoint_violation_count $path]

# TIMED ENDPOINTS
# An endpoint with no clock or no constraint has an infinite slack, so it is left out of the count.
set timed 0
set endpoints [sta::endpoints]
foreach pin $endpoints {
    set slack [get_property $pin [dict get {max slack_max min slack_min} $path]]
    if {[string is double -strict $slack]} {
        if {abs($slack) < 1e20} { incr timed }
    } elseif {![string match -nocase "*inf*" $slack]} {
        error "slack of [get_full_name $pin] not understood: $slack"
    }
}

# CHAIN LINKS
# In shift mode every scan flop's SI must have a slack. A case value that stops a clock at a gate leaves the
# links behind it without one.
set chain_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SI"]
set chain_open {}
foreach pin $chain_pins {
    set slack [get_property $pin [dict get {max slack_max min slack_min} $path]]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} { lappend chain_open [get_full_name $pin] }
}
set chain_timed [expr {[llength $chain_pins] - [llength $chain_open]}]

set report [open $::env(VIEWS_REPORT) w]
puts $report "$::env(VIEWS_TOP) views, $mode mode, $check at the $corner corner"
puts $report "Cells: the kit's [dict get {slow SS fast FF} $corner] Liberty. SRAMs: typical-only Liberty (fakeram), so figures that\
    rest on them are estimates."
puts $report "Netlist [file tail $::env(VIEWS_NETLIST)], parasitics [file tail $::env(VIEWS_SPEF)],\
    constraints [file tail $::env(VIEWS_SDC)]"
puts $report ""
puts $report [format "worst slack        %10.1f ps" $worst]
puts $report [format "TNS                %10.1f ps" $tns]
puts $report [format "failing endpoints  %10d" $failing]
puts $report [format "timed endpoints    %10d of %d" $timed [llength $endpoints]]
puts $report [format "chain links timed  %10d of %d" $chain_timed [llength $chain_pins]]
puts $report ""
puts $report "Worst path of each group, worst first"
puts $report ""
close $report
report_checks -path_delay $path -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(VIEWS_REPORT)

puts [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints, %d of %d endpoints timed" $mode $corner \
    $check $worst $tns $failing $timed [llength $endpoints]]
puts [format "%s %s %s: %d of %d chain links timed" $mode $corner $check $chain_timed [llength $chain_pins]]
if {$mode eq "shift" && ([llength $chain_pins] == 0 || [llength $chain_open])} {
    puts "FAIL: [llength $chain_open] of [llength $chain_pins] chain links have no $check slack in shift mode,\
        first [lindex $chain_open 0]"
    exit 1
}
if {$worst < 0} {
    puts "FAIL: $check slack of mode $mode at the $corner corner is negative"
    exit 1
}
