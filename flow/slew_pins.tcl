# DATA SLEW VIOLATORS
# Sourced by flow/slew_repair.tcl and flow/slew_check.tcl. The timer's own slew check lists the pins over their
# limit at one corner; each line of its report becomes one entry {pin slew limit}, in ps, and a line that is
# neither a header nor a violation stops the session, so that a change of the report's format cannot pass as
# "no violations".
proc slew_violators {scene report} {
    report_check_types -max_slew -violators -scenes $scene > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set violators {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
                || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            error "slew: unparsed line in the slew report of $scene: $line"
        }
        lappend violators [list $name $slew $limit]
    }
    return $violators
}

# The database pin of a violator named by the timer; a port or an unknown name stops the session.
proc violator_iterm {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "slew: the timer's pin $name is not in the design"
    }
    if {[$pin is_top_level_port]} {
        error "slew: port $name is over its slew limit, which this stage does not repair"
    }
    return [sta::sta_to_db_pin $pin]
}
