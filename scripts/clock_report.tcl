# Clock insertion and skew at one corner

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set report_file $::env(REPORT)
set skew_limit 80.0
set insertion_limits {clk_adc 350.0 clk_h 420.0 clk_q 420.0 clk_bb 350.0}
set related {clk_adc clk_h clk_q}

# Load the layout with this corner's libraries
source $project/flow/kit.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $project/flow/rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Take off the derates, which sign-off times, so that arrivals compare like with like
unset_timing_derate
puts "clocks: corner $corner, parasitics from $parasitics"

set report [open $report_file w]
puts $report "corner\titem\tclock\tpins\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tlimit_ps\tresult\tfirst_pin\tsecond_pin\tdetail"

# Sort the register clock pins by the clock they see, the divided one where the master reaches too
# A tie cell drives the clock pin of an unused spare flip-flop, which is on no tree, so such pins are left out.
source $project/scripts/clock_pin_driver.tcl
set domains {}
foreach clock [dict keys $insertion_limits] { dict set domains $clock {} }
set owner {}
set tied 0
foreach pin [all_registers -clock_pins] {
    if {[lindex [clock_pin_driver $pin] 0] eq "tie"} {
        incr tied
        continue
    }
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set domain ""
    foreach clock {clk_q clk_h clk_adc clk_bb} {
        if {$clock in $names} { set domain $clock; break }
    }
    if {$domain eq ""} continue
    dict lappend domains $domain $pin
    dict set owner [get_full_name $pin] $domain
}
puts "clocks: $tied register clock pins driven by a tie cell left out"
puts $report "$corner\ttied\t\t$tied\t\t\t\t\t\tpass\t\t\tdriven by a tie cell, left out"

# Check that a tree drives every register of each clock
set misses 0
set net_treed {}
foreach clock [dict keys $insertion_limits] {
    set pins [dict get $domains $clock]
    set untreed 0
    set example ""
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {![dict exists $net_treed $net_name]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            set treed 0
            if {[llength $driver] == 1} {
                set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
                set treed [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            }
            dict set net_treed $net_name $treed
        }
        if {![dict get $net_treed $net_name]} {
            incr untreed
            if {$example eq ""} { set example [get_full_name $pin] }
        }
    }
    if {[llength $pins] == 0} {
        puts "clocks: FAIL, $clock reaches no register"
        puts $report "$corner\ttree\t$clock\t0\t\t\t\t\t\tFAIL\t\t\tno register"
        incr misses
    } elseif {$untreed} {
        puts "clocks: FAIL, $clock has no built tree at $untreed of [llength $pins] register clock pins, such as $example"
        puts $report "$corner\ttree\t$clock\t[llength $pins]\t\t\t\t\t\tFAIL\t$example\t\t$untreed pins without a tree"
        incr misses
    }
}
if {$misses} {
    puts "clocks: FAIL, no measurement before the clock tree is built"
    close $report
    exit 1
}

# Measure insertion and skew within each clock
set arrival {}
foreach clock [dict keys $insertion_limits] {
    set pins [dict get $domains $clock]
    set low 1e30
    set high -1e30
    set sum 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        dict set arrival [get_full_name $pin] $value
        set sum [expr {$sum + $value}]
        if {$value < $low} { set low $value; set early [get_full_name $pin] }
        if {$value > $high} { set high $value; set late [get_full_name $pin] }
    }
    set limit [dict get $insertion_limits $clock]
    set skew [expr {$high - $low}]
    set result [expr {$high <= $limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { incr misses }
    set mean [expr {$sum / [llength $pins]}]
    puts [format "clocks: %-8s %5d pins  insertion %6.1f to %6.1f ps, mean %6.1f (limit %3.0f)  %s" \
        $clock [llength $pins] $low $high $mean $limit $result]
    puts $report [format "%s\tinsertion\t%s\t%d\t%.1f\t%.1f\t%.1f\t\t%.0f\t%s\t%s\t%s\t" \
        $corner $clock [llength $pins] $low $mean $high $limit $result $early $late]
    set result [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { incr misses }
    puts [format "clocks: %-8s %5d pins  skew %6.1f ps (limit %3.0f)  %s" $clock [llength $pins] $skew $skew_limit $result]
    puts $report [format "%s\tskew\t%s\t%d\t\t\t\t%.1f\t%.0f\t%s\t%s\t%s\t" \
        $corner $clock [llength $pins] $skew $skew_limit $result $early $late]
}

# Measure skew at every register pair that a timed path joins between two related clocks
foreach launch $related {
    set launch_clock [get_clocks $launch]
    foreach capture $related {
        if {$launch eq $capture} continue
        set paths [find_timing_paths -from $launch_clock -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        set pairs 0
        set worst 0.0
        set worst_launch ""
        set worst_capture ""
        set unclocked 0
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            set cell [get_cells -of_objects $endpoint]
            set capture_pin [get_pins -quiet -of_objects $cell -filter is_register_clock]
            if {[llength $capture_pin] != 1} {
                incr unclocked
                continue
            }
            set capture_name [get_full_name $capture_pin]
            if {![dict exists $arrival $capture_name]} {
                dict set arrival $capture_name [get_property $capture_pin arrival_max_rise]
            }
            set capture_time [dict get $arrival $capture_name]
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                set start_name [get_full_name $start]
                if {![dict exists $owner $start_name] || [dict get $owner $start_name] ne $launch} continue
                set skew [expr {$capture_time - [dict get $arrival $start_name]}]
                incr pairs
                if {abs($skew) > abs($worst) || $worst_launch eq ""} {
                    set worst $skew
                    set worst_launch $start_name
                    set worst_capture $capture_name
                }
            }
        }
        if {$unclocked} {
            # Clock gate enables are timed by the gating check, and a gate sits above the tree it drives.
            puts "clocks: $launch to $capture, $unclocked clock gate enables left out, which are no register pair"
        }
        set result [expr {abs($worst) <= $skew_limit ? "pass" : "FAIL"}]
        if {$result eq "FAIL"} { incr misses }
        puts [format "clocks: %-8s to %-8s %6d register pairs  worst skew %+7.1f ps (limit %3.0f)  %s" \
            $launch $capture $pairs $worst $skew_limit $result]
        puts $report [format "%s\tcrossing\t%s>%s\t%d\t\t\t\t%.1f\t%.0f\t%s\t%s\t%s\t%d clock gate enables left out" \
            $corner $launch $capture $pairs $worst $skew_limit $result $worst_launch $worst_capture $unclocked]
    }
}
close $report

if {$misses} {
    puts "clocks: FAIL, $misses misses at the $corner corner"
    exit 1
}
puts "clocks: PASS at the $corner corner"
