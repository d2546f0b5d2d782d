# Port paths of the routed block, timed as a view was written
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl

# Load this corner alone
if {$corner eq "fast"} {
    set ::env(LIBRARIES) [string map {_SS_ _FF_} $::env(LIBRARIES)]
}
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }
# Take the thread count that make gives, since the hook sets the flow's own
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_db $::env(FINAL_DB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
file mkdir $out_dir

# Report the checks at the inputs
foreach port $::env(INPUTS) {
    foreach {check delay} {setup max hold min} {
        set file $out_dir/${mode}_${corner}_${check}_[string map {[ _ ] {}} $port].rpt
        report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 3 > $file
        puts "views check: $mode $corner $check from $port"
    }
}

# Report the clock to output and the clock arrivals without derates
# The reset pins reach cfg_tready and out_tvalid through gates as well, so only register paths are taken.
# The views keep the block's derates in their setup and hold checks only. Their delays are nominal, for the
# top to derate like those of any cell.
unset_timing_derate
foreach port $::env(OUTPUTS) {
    foreach {check delay} {late max early min} {
        set file $out_dir/${mode}_${corner}_${check}_[string map {[ _ ] {}} $port].rpt
        report_checks -from [all_registers -clock_pins] -to [get_ports $port] -path_delay $delay \
            -format full_clock_expanded -digits 3 > $file
        puts "views check: $mode $corner $check to $port"
    }
}

# Count the clocks generated inside the block to the pin that they are divided from
foreach clock $::env(CLOCKS) {
    set family [list $clock]
    foreach other [all_clocks] {
        if {![get_property $other is_generated]} continue
        set roots [get_fanin -to [get_property $other sources] -flat -startpoints_only]
        if {$clock in [lmap root $roots { get_full_name $root }]} { lappend family [get_name $other] }
    }
    report_clock_latency -clock $family -digits 3 > $out_dir/${mode}_${corner}_latency_$clock.rpt
    puts "views check: $mode $corner latency of $clock, [join $family {, }]"
}
