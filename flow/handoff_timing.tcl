# Worst slack of the routed netlist at one corner, as sign-off times it
set flow_dir [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set label $::env(LABEL)
source $flow_dir/settings.tcl

# Load this corner alone
if {$corner eq "fast"} {
    set ::env(LIBRARIES) [string map {_SS_ _FF_} $::env(LIBRARIES)]
}
source $flow_dir/kit.tcl

read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)

# Constrain as sign-off does
# The SPEF is read again after the constraints, because a load set after the first read is not timed until then.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst slack of all paths and of the port paths
set scopes [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
foreach {scope filter} $scopes {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1 -sort_by_slack]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { set worst none } else { set worst [format %.4f $worst] }
        puts "slack: $label $corner $scope $check $worst"
    }
}
