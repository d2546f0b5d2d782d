# Stand-alone constraints of one mode and corner
set flow_dir [file dirname [file normalize [info script]]]
set project_sdc $::env(SDC)
set out_file $::env(OUT)
set corner $::env(CORNER)
source $flow_dir/settings.tcl

# Load this corner alone, as sign-off does
# The reference pin that the constraints choose depends on the corner, so each corner gets its own file.
if {$corner eq "fast"} {
    set ::env(LIBRARIES) [string map {_SS_ _FF_} $::env(LIBRARIES)]
}
source $flow_dir/kit.tcl
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# Time the project's constraints
set ::clock_tree_built 1
read_sdc $project_sdc

# Split the project's constraints into comment lines and whole commands
set handle [open $project_sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set chunks {}
set command ""
foreach line $lines {
    set bare [string trim $line]
    if {$command eq "" && ($bare eq "" || [string index $bare 0] eq "#")} {
        lappend chunks text $line
        continue
    }
    append command $line \n
    if {[info complete $command] && ![string match {*\\} $line]} {
        lappend chunks command [string trimright $command \n]
        set command ""
    }
}
if {$command ne ""} { error "handoff: $project_sdc ends inside a command" }

# Wrap a long line with continuations, before an option or a bracket where one fits
proc wrap_line {line} {
    set limit 116
    set result {}
    set indent ""
    while {[string length $indent$line] > $limit} {
        set room [expr {$limit - [string length $indent] - 2}]
        set cut [tcl::mathfunc::max [string last " -" $line $room] [string last " \[" $line $room]]
        if {$cut < $room / 2} { set cut [string last " " $line $room] }
        if {$cut <= 0} break
        lappend result "$indent[string range $line 0 [expr {$cut - 1}]] \\"
        set line [string trimleft [string range $line $cut end]]
        set indent "    "
    }
    lappend result $indent$line
    return [join $result \n]
}

# Put literal text in place of every variable
proc substitute {command replacements} {
    set result ""
    set rest $command
    while {[regexp -indices {(\{\*\})?\$(?:::)?([A-Za-z_][A-Za-z0-9_]*)} $rest span expand name]} {
        set name [string range $rest {*}$name]
        if {![dict exists $replacements $name]} { error "handoff: no literal value for \$$name in: $command" }
        append result [string range $rest 0 [expr {[lindex $span 0] - 1}]] [dict get $replacements $name]
        set rest [string range $rest [expr {[lindex $span 1] + 1}] end]
    }
    return $result$rest
}

# Rewrite the commands
set replacements {}
set references {}
set out_lines [list "# Stand-alone constraints of $top at the $corner corner, written by flow/handoff_sdc.tcl from\
    $::env(NETLIST) and $::env(SPEF)"]
foreach {kind text} $chunks {
    if {$kind eq "text"} {
        lappend out_lines $text
        continue
    }
    set word [lindex [split [string trim $text]] 0]
    switch -- $word {
        source {
            # The sign-off procedures are the only file that the constraints may source
            if {![string match "*/signoff/sdc.tcl" $text]} { error "handoff: unexpected source in $project_sdc: $text" }
        }
        set {
            if {![regexp {^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.*)$} $text -> name value]} {
                error "handoff: unexpected set in $project_sdc: $text"
            }
            set value [regsub -all {\s+} [string map [list "\\\n" " "] $value] " "]
            if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
                set words [set ::$name]
                if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                    error "handoff: at_mean_arrival $clock gave no reference pin ($words)"
                }
                set pin_name [get_full_name [lindex $words 3]]
                dict set replacements $name "-clock [lindex $words 1] -reference_pin \[get_pins {$pin_name}\]"
                lappend references $clock $pin_name
            } elseif {[regexp {^\[get_(ports|pins|cells|clocks) (\{[^{}$]*\}|[^\s\[\]{}$]+)\]$} $value]} {
                dict set replacements $name $value
            } else {
                error "handoff: no literal form for $name = $value"
            }
        }
        if {
            # The grade is chosen once for the whole file, which holds that grade alone
            if {[regexp {GRADE} $text]} {
                dict set replacements grade $::grade
                continue
            }
            if {![regexp {clock_tree_built} $text] || ![regexp {set_propagated_clock \[all_clocks\]} $text]} {
                error "handoff: unexpected condition in $project_sdc: $text"
            }
            lappend out_lines "set_propagated_clock \[all_clocks\]"
        }
        switch {
            if {![regexp {^\s*switch\s+-exact\s+--\s+\$grade\s} $text]} {
                error "handoff: unexpected switch in $project_sdc: $text"
            }
            dict set replacements adc_period $::adc_period
            lappend out_lines "# Speed grade $::grade"
        }
        default {
            if {$word in {proc foreach for while eval uplevel namespace}} {
                error "handoff: Tcl command $word has no SDC form: $text"
            }
            foreach physical [split $text \n] {
                set literal [substitute $physical $replacements]
                if {$literal eq $physical} {
                    lappend out_lines $physical
                } else {
                    lappend out_lines [wrap_line $literal]
                }
            }
        }
    }
}

# Check the result is plain SDC
set written [join $out_lines \n]
foreach pattern {{(^|[\s\[\}])\$[A-Za-z_:]} {\{\*\}} {at_mean_arrival} {(^|\n)\s*(source|set|if)\s}} {
    if {[regexp -- $pattern $written match]} { error "handoff: written constraints still hold '$match'" }
}
set handle [open $out_file w]
puts $handle $written
close $handle
foreach {clock pin_name} $references {
    puts "handoff: $::env(MODE) $corner port delays on $clock count from $pin_name"
}
puts "handoff: wrote $out_file"
