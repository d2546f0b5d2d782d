# Scan reorder by clock arrival

# Set the window and the hold estimate
# A flop moves at most 31 places, and 1 um of scan wire weighs as much as 0.5 ps of hold shortfall. The
# target is the margin of the hold repair that follows.
set reorder_window 32
set wire_weight 0.5
set hold_target 10.0
# A direct QN to SI hop between flops on one clock leaf has 20 to 35 ps of hold slack at the fast corner.
# The estimate is set below that range, so that the order keeps a margin and leaves fewer hops to repair.
set hop_slack 18.0

# Read the stitched chains
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file [open $::env(CHAINS)]
gets $chain_file
set chain_flops {}
set chain_clock {}
set first_stage {}
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain clock position flop inverted first
    dict lappend chain_flops $chain [list $position $flop]
    dict set chain_clock $chain $clock
    dict set first_stage $flop $first
}
close $chain_file
dict for {chain members} $chain_flops {
    dict set chain_flops $chain [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
}
puts "scan reorder: [dict size $chain_flops] chains read from $::env(CHAINS)"

# Find the flop or port that feeds a scan net, through buffers
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [$inst getName] }
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

source $flow_dir/scan_nets.tcl

# Check that the netlist holds the chains as described
dict for {chain flops} $chain_flops {
    set expected "scan_in\[$chain\]"
    foreach flop $flops {
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} { error "scan reorder: chain $chain lists $flop, which is not in the netlist" }
        set source [scan_source [[$inst findITerm SI] getNet]]
        if {$source ne $expected} {
            error "scan reorder: $flop on chain $chain is fed from '$source', not from $expected"
        }
        set expected $flop
    }
}

# Read a clock arrival at the fast corner of shift
# Arrivals are read per scene from the timing graph, because get_property gives the extreme over all scenes.
proc shift_arrival {pin side} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "shift_fast"} { set arrival [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
    if {$arrival eq ""} { error "scan reorder: no shift_fast clock arrival at [get_full_name $pin]" }
    return $arrival
}

# Record the clock path of a net, root first
# Each driver on the way keeps the spread between its late and early arrival, which is the common path
# credit that a hop between two flops below it gets back.
proc clock_path {net} {
    global clock_paths path_credit
    set name [$net getName]
    if {[info exists clock_paths($name)]} { return $clock_paths($name) }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        set path_credit($name) 0.0
        set clock_paths($name) [list $name]
        return $clock_paths($name)
    }
    set inst [$driver getInst]
    set pin [get_pins [$driver getName]]
    set path_credit($name) [expr {[shift_arrival $pin max] - [shift_arrival $pin min]}]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set clock_paths($name) [concat [clock_path [$input getNet]] [list $name]]
    return $clock_paths($name)
}

# Estimate the hold shortfall of a hop below the target
proc hop_deficit {launch capture} {
    global arrival_early arrival_late flop_path path_credit hop_slack hold_target
    set common ""
    foreach above [set flop_path($launch)] below [set flop_path($capture)] {
        if {$above ne $below} break
        set common $above
    }
    set credit [expr {$common eq "" ? 0.0 : $path_credit($common)}]
    set slack [expr {$arrival_early($launch) - $arrival_late($capture) + $credit + $hop_slack}]
    return [expr {max(0.0, $hold_target - $slack)}]
}

# Measure a hop
proc hop_length {launch capture} {
    global flop_x flop_y
    return [expr {abs($flop_x($launch) - $flop_x($capture)) + abs($flop_y($launch) - $flop_y($capture))}]
}

# Gather arrivals, clock paths and locations
sta::find_timing
set hold_before 0
foreach flop [concat {*}[dict values $chain_flops]] {
    set inst [$block findInst $flop]
    set clock_pin [get_pins [[$inst findITerm CLK] getName]]
    set arrival_early($flop) [shift_arrival $clock_pin min]
    set arrival_late($flop) [shift_arrival $clock_pin max]
    set flop_path($flop) [clock_path [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set flop_x($flop) [expr {double($x) / $dbu}]
    set flop_y($flop) [expr {double($y) / $dbu}]
    if {[get_property [get_pins [[$inst findITerm SI] getName]] slack_min] < $hold_target} { incr hold_before }
}

# Reorder each chain
# Every flop stays within the window of its stitched position, and the first and last flops keep their
# places, which keeps a synchronizer first stage off the chain end. At each step the next flop is the one in
# reach with the least hold shortfall plus weighted wire, and a flop that reaches the end of its window is
# taken next whatever it costs.
set new_chains {}
set unsafe_before 0
set unsafe_after 0
set wire_before 0.0
set wire_after 0.0
set longest_before 0.0
set longest_after 0.0
dict for {chain flops} $chain_flops {
    set rank {}
    set index 0
    foreach flop [lrange $flops 1 end-1] {
        dict set rank $flop $index
        incr index
    }
    set pending [lrange $flops 1 end-1]
    set order [list [lindex $flops 0]]
    set position 0
    while {[llength $pending]} {
        set current [lindex $order end]
        set next [lindex $pending 0]
        if {[dict get $rank $next] > $position - $reorder_window + 1} {
            set best_cost 1e30
            foreach candidate $pending {
                if {[dict get $rank $candidate] >= $position + $reorder_window} break
                set cost [expr {[hop_deficit $current $candidate] + $wire_weight * [hop_length $current $candidate]}]
                if {$cost < $best_cost || ($cost == $best_cost && $arrival_early($candidate) > $arrival_early($next))} {
                    set best_cost $cost
                    set next $candidate
                }
            }
        }
        lappend order $next
        set found [lsearch -exact $pending $next]
        set pending [lreplace $pending $found $found]
        incr position
    }
    lappend order [lindex $flops end]
    dict set new_chains $chain $order

    # Compare the hops
    set before 0
    set after 0
    set length_before 0.0
    set length_after 0.0
    for {set step 1} {$step < [llength $flops]} {incr step} {
        set old_launch [lindex $flops $step-1]
        set old_capture [lindex $flops $step]
        set new_launch [lindex $order $step-1]
        set new_capture [lindex $order $step]
        if {[hop_deficit $old_launch $old_capture] > 0} { incr before }
        if {[hop_deficit $new_launch $new_capture] > 0} { incr after }
        set old_length [hop_length $old_launch $old_capture]
        set new_length [hop_length $new_launch $new_capture]
        set length_before [expr {$length_before + $old_length}]
        set length_after [expr {$length_after + $new_length}]
        set longest_before [expr {max($longest_before, $old_length)}]
        set longest_after [expr {max($longest_after, $new_length)}]
    }
    incr unsafe_before $before
    incr unsafe_after $after
    set wire_before [expr {$wire_before + $length_before}]
    set wire_after [expr {$wire_after + $length_after}]
    puts [format "scan reorder: chain %2d on %s, %d flops, hops short of hold %d to %d, wire %.0f to %.0f um" \
        $chain [dict get $chain_clock $chain] [llength $flops] $before $after $length_before $length_after]
}

# Rewire the scan inputs
set reorder_removed 0
set moved 0
set old_nets {}
dict for {chain order} $new_chains {
    for {set step 1} {$step < [llength $order]} {incr step} {
        set launch [$block findInst [lindex $order $step-1]]
        set capture [$block findInst [lindex $order $step]]
        set scan_input [$capture findITerm SI]
        set old_net [$scan_input getNet]
        if {[scan_source $old_net] eq [$launch getName]} continue
        set output [$launch findITerm QN]
        set new_net [$output getNet]
        if {$new_net eq "NULL"} {
            set new_net [odb::dbNet_create $block "scan_q_reorder_[incr scan_net_count]"]
            $output connect $new_net
        }
        $scan_input disconnect
        $scan_input connect $new_net
        lappend old_nets $old_net
        incr moved
    }
}
foreach net [lsort -unique $old_nets] {
    incr reorder_removed [remove_unloaded $net]
}
puts "scan reorder: $moved scan inputs rewired, $reorder_removed buffers left without loads removed"

# Write the new order
# The first stage flag belongs to the flop, so it is carried over from the stitch.
set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tflop\tinverted\tfirst_stage"
dict for {chain order} $new_chains {
    set position 0
    foreach flop $order {
        puts $chain_file "$chain\t[dict get $chain_clock $chain]\t$position\t$flop\t[expr {($position + 1) % 2}]\t[dict get $first_stage $flop]"
        incr position
    }
}
close $chain_file

# Time the new hops
estimate_parasitics -placement
set hold_after 0
foreach flop [concat {*}[dict values $new_chains]] {
    set scan_input [[$block findInst $flop] findITerm SI]
    if {[get_property [get_pins [$scan_input getName]] slack_min] < $hold_target} { incr hold_after }
}
puts [format "scan reorder: window %d, hops short of hold by estimate %d to %d, %d made hold-safe" \
    $reorder_window $unsafe_before $unsafe_after [expr {$unsafe_before - $unsafe_after}]]
puts [format "scan reorder: scan inputs under %.0f ps hold slack %d to %d" $hold_target $hold_before $hold_after]
puts [format "scan reorder: scan wire %.0f um to %.0f um, longest hop %.1f um to %.1f um" \
    $wire_before $wire_after $longest_before $longest_after]
