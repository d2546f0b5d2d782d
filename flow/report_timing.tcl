# Timing by clock
foreach clock {clk_adc clk_h clk_q clk_bb} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    if {[llength $worst]} {
        puts [format "timing: %-8s wns %8.1f ps  tns %10.1f ps  failing %d" $clock [get_property [lindex $worst 0] slack] $total [llength $failing]]
    } else {
        puts [format "timing: %-8s no path" $clock]
    }
}
foreach clock {clk_adc clk_h clk_q clk_bb} {
    report_checks -path_delay max -path_group $clock -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
