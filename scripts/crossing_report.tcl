# Paths among the related clocks at one corner

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set report_file $::env(REPORT)
set related {clk_adc clk_h clk_q}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

# Load the layout with this corner's libraries
source $project/flow/kit.tcl
read_def $::env(DEF)

# Propagate the clocks only once a tree drives the registers
# A tie cell drives the clock pin of an unused spare flip-flop, which is on no tree, so such pins are left out.
set ::clock_tree_built 1
source $project/scripts/clock_pin_driver.tcl
set tied 0
set untreed ""
foreach pin [all_registers -clock_pins] {
    lassign [clock_pin_driver $pin] kind source
    if {$kind eq "tie"} {
        incr tied
    } elseif {$kind ne "tree"} {
        if {$untreed eq ""} { set untreed "[get_full_name $pin] is driven by $source" }
        set ::clock_tree_built 0
    }
}
puts "crossings: $tied register clock pins driven by a tie cell left out of the tree check"
set clocking [expr {$::clock_tree_built ? "propagated through the built tree" : "ideal, since no clock tree is built yet"}]
set header "kind\tcorner\tlaunch\tcapture\tsetup_ps\tsetup_endpoints\thold_ps\thold_endpoints\tdetail"

# Stop on a routed layout that the check above would time with ideal clocks
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed && !$::clock_tree_built} {
    set reason "the layout is routed, but $untreed, which is no buffer, inverter or tie cell, so the clocks would be ideal"
    puts "crossings: FAIL, $reason"
    set report [open $report_file w]
    puts $report $header
    puts $report "ideal\t$corner\t\t\t\t\t\t\t$reason"
    close $report
    exit 1
}

read_sdc $::env(SDC)
source $project/flow/rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extraction"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "crossings: corner $corner, clocks $clocking, parasitics from $parasitics"

set report [open $report_file w]
puts $report $header
puts $report "setting\t$corner\t$clocking\t$parasitics\t\t\t\t\t$tied"

# Worst slack and endpoint count of each group
foreach launch $related {
    foreach capture $related {
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend figures [expr {$worst eq "" ? "" : [format %.1f $worst]}] [llength $paths]
        }
        lassign $figures setup setup_count hold hold_count
        puts [format "crossings: %-8s to %-8s setup %8s ps over %5d endpoints, hold %8s ps over %5d endpoints" \
            $launch $capture $setup $setup_count $hold $hold_count]
        puts $report "group\t$corner\t$launch\t$capture\t$setup\t$setup_count\t$hold\t$hold_count\t"
    }
}

# Find unconstrained endpoints on the related clocks
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $unconstrained_text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name] || [string match "*unconstrained*" $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} continue
    set clocks {}
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pins] -filter is_register_clock] {
        foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
    }
    foreach clock [lsort -unique $clocks] {
        if {$clock in $related} {
            puts "crossings: unconstrained endpoint $name on $clock"
            puts $report "unconstrained\t$corner\t\t$clock\t\t\t\t\t$name"
            incr unconstrained
        }
    }
}
puts "crossings: $unconstrained unconstrained endpoints on the related clocks"

# Find the clocks at the registers behind a list of objects
proc register_clocks {objects} {
    set clocks {}
    foreach object $objects {
        switch -glob -- $object {
            *_p_Clock { lappend clocks [get_name $object] }
            *_p_Instance { set cells $object }
            *_p_Pin { set cells [get_cells -of_objects $object] }
            *_p_* { lappend clocks "port"; continue }
            default {
                lappend clocks [expr {[llength [get_clocks -quiet $object]] ? $object : "unknown"}]
                continue
            }
        }
        if {[string match *_p_Clock $object]} continue
        foreach clock_pin [get_pins -quiet -of_objects $cells -filter is_register_clock] {
            foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
        }
    }
    return [lsort -unique $clocks]
}

# Record each exception's objects in place of applying it
namespace eval exception_scan {
    variable found {}
}
foreach command $exception_commands {
    proc exception_scan::$command {args} {
        set options {}
        set key ""
        foreach word $args {
            if {[string match -* $word] && ![string is double -strict $word]} {
                set key [regsub {^-(rise_|fall_)?} $word ""]
                dict lappend options $key
            } elseif {$key ne ""} {
                dict lappend options $key {*}$word
            }
        }
        lappend exception_scan::found [list [lindex [info level 0] 0] $options]
    }
}

set exceptions 0
foreach sdc_file [split $::env(SDC)] {
    set handle [open $sdc_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set comment {}
    set statement ""
    set line_number 0
    set after_statement 0
    foreach line $lines {
        incr line_number
        set text [string trim $line]
        if {$statement eq ""} {
            if {[string match "#*" $text]} {
                if {$after_statement} { set comment {} }
                set after_statement 0
                lappend comment [string trim [string trimleft $text #]]
                continue
            }
            if {$text eq ""} { set comment {}; continue }
            set first_line $line_number
        }
        append statement $line "\n"
        if {![info complete $statement] || [string match {*\\} [string trimright $line]]} continue

        regexp {^\s*(\S+)} $statement -> command
        if {$command in $exception_commands} {
            set exception_scan::found {}
            namespace eval exception_scan $statement
            lassign [lindex $exception_scan::found 0] name options
            set sources {}
            set targets {}
            foreach {key objects} $options {
                switch -glob -- $key {
                    *from { lappend sources {*}[register_clocks $objects] }
                    *to { lappend targets {*}[register_clocks $objects] }
                    group { lappend sources {*}[register_clocks $objects]; lappend targets {*}[register_clocks $objects] }
                }
            }
            set sources [lsort -unique $sources]
            set targets [lsort -unique $targets]
            set among [expr {[llength $sources] > 0}]
            foreach clock [concat $sources $targets] {
                if {$clock ni $related} { set among 0 }
            }
            set where "[file tail $sdc_file]:$first_line"
            set note ""
            foreach part $comment {
                if {$note ne "" && ![string match {*[.:]} $note]} { append note "." }
                append note [expr {$note eq "" ? "" : " "}] $part
            }
            set kind [expr {$among ? "exception" : "other_exception"}]
            puts "crossings: $where $command from {$sources} to {$targets}[expr {$among ? ", among the related clocks" : ""}]"
            puts $report "$kind\t$corner\t[join $sources ,]\t[join $targets ,]\t\t\t\t\t$where $command: $note"
            if {$among} { incr exceptions }
        }
        # Keep the comment for the next statement of the same group
        set statement ""
        set after_statement 1
    }
}
puts "crossings: $exceptions exceptions among the related clocks"
close $report
