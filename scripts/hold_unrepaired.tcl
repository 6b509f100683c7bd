# HOLD BUFFERS OUT
# The tree stage is timed again with its hold buffers (holdN) removed, to count what each margin would have
# asked for. remove_buffers with an empty or unmatched list strips every buffer, the clock tree too, so the
# list is checked first.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    error "hold_unrepaired: the tree stage is timed with estimated wires only"
}
rename estimate_parasitics estimate_parasitics_stage
proc estimate_parasitics {args} {
    set hold_buffers [lmap inst [get_cells -quiet hold*] {
        expr {[regexp {^hold\d+$} [get_full_name $inst]] ? $inst : [continue]}
    }]
    if {![llength $hold_buffers]} {
        error "hold_unrepaired: no hold buffers in the database"
    }
    remove_buffers {*}$hold_buffers
    puts "hold_unrepaired: [llength $hold_buffers] hold buffers removed"
    estimate_parasitics_stage {*}$args
}
source [file dirname [info script]]/hold_estimate.tcl
