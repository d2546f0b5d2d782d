# Router report helpers

# Count the violations in a report of the detailed router
proc route_violations {path} {
    set violations 0
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[string match {violation type*} [string trimleft $line]]} { incr violations }
    }
    close $report
    return $violations
}
