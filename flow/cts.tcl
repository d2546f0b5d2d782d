# Clock tree
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_db $::env(PLACE_DB)
source $flow_dir/spare_flops.tcl
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# Clock cells
set root_cell BUFx12_ASAP7_75t_L
set tree_cell BUFx12f_ASAP7_75t_L
set tree_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set macro_clock_cell BUFx12f_ASAP7_75t_L
set leaf_cell BUFx6f_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_R
set head_gates {
    u_clock_gen.u_gate_h.u_icg u_clock_gen.u_gate_q.u_icg
    u_clock_gen.u_gate_adc_p0.u_icg u_clock_gen.u_gate_adc_p1.u_icg
    u_clock_gen.u_gate_h_p0.u_icg u_clock_gen.u_gate_h_p1.u_icg
    u_clock_gen.u_gate_q_p0.u_icg u_clock_gen.u_gate_q_p1.u_icg
    u_clock_gen.u_gate_cap_p0.u_icg u_clock_gen.u_gate_cap_p1.u_icg
    u_clock_gen.u_gate_coef_p0.u_icg u_clock_gen.u_gate_coef_p1.u_icg
}

# Netlist helpers
proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set buffer_masters {}
proc is_buffer {master_name} {
    global buffer_masters
    if {![dict exists $buffer_masters $master_name]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        dict set buffer_masters $master_name [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return [dict get $buffer_masters $master_name]
}

# Buffer the bare ports
# Sign-off wants a buffer at every port that switches. Placement's repair gave some ports one, and each
# of the others gets one here, after the port or after the cell that drives it.
set port_cell BUFx4f_ASAP7_75t_R
set buffered 0
set port_buffers {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] in {clk_adc clk_bb}} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [driver_of $net]
    if {[$term getIoType] eq "INPUT"} {
        if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend port_buffers [[lindex $loads 0] getInst]
            continue
        }
    } else {
        if {[llength $loads] == 0 && $driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
            lappend port_buffers [$driver getInst]
            continue
        }
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_cell -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
    incr buffered
}

# Keep internal loads off the output port nets
# A gate input on the net between an output's port buffer and its pin sees the pin's load in the slew
# that it takes, and a timing view written with that load puts that slew on every path through the gate.
# Each such input moves to the port buffer's input net, which carries the same value.
set moved 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
        error "cts: output [$term getName] is not driven by a port buffer"
    }
    set inner_net [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $inner_net
        puts "cts: [$term getName] load [$iterm getName] moved to [$inner_net getName]"
        incr moved
    }
}
puts "cts: $moved internal loads moved off output port nets"

# Keep the port buffers through repair, which takes out buffers that it finds useless
foreach inst $port_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
puts "cts: $buffered ports given a buffer, [llength $port_buffers] port buffers kept"

# Take the macros' clock pins off their nets
# The tree builder would put the twelve macros on a tree of their own, clocked well before the registers
# that talk to them, so they are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Place the clock head at the middle of the west edge
# The twelve gates stand in two columns right behind the clk_adc pin. The tree builder puts the root
# buffer at the pin, and it joins them there once the trees stand.
set head_x [expr {$core_left + 1.0}]
set head_y [expr {$die_height / 2}]
set index 0
foreach name $head_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cts: no clock gate $name" }
    set column [expr {$index % 2}]
    set row [expr {$index / 2 - 3}]
    $inst setLocation [microns [expr {$head_x + 2.0 + 1.6 * $column}]] [microns [expr {$head_y + 0.54 * $row}]]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach name $head_gates {
    [$block findInst $name] setPlacementStatus FIRM
}

# Build the trees
# Each gate drives the small root cell of its own tree, since the one-finger gate loses 15 ps or more
# into the larger input of a tree cell.
# The tree builder's skew limit covers its own skew, the derates and a reserve that it keeps for routing,
# so it takes the specification's 80 ps. At 30 ps the reserve alone used up the limit, and at grade 2
# the builder then cut the sink clusters smaller, for about 930 more buffers.
set max_skew 80
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_cell -tree_buf $tree_cell -buf_list $tree_cells \
    -max_skew $max_skew -no_gate_clones

# Move the root buffer into the head
set root_net [$block findNet clk_adc]
set root [lindex [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set root_name [$root getName]
$root setLocation [microns $head_x] [microns $head_y]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
puts "cts: root buffer $root_name ([[$root getMaster] getName]) in the clock head"

# Give every register behind a clock gate a leaf buffer
# The tree builder leaves some of the inferred clock gates driving their registers directly. Each such
# group gets a buffer of its own, so that every register pin hangs below a tree cell.
set bare 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![is_buffer [$master getName]]
            && ![string match ICG* [$master getName]]} {
            lappend loads [get_pins [$iterm getName]]
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $leaf_cell -load_pins $loads -buffer_name clk_leaf -net_name clk_leaf
        incr bare [llength $loads]
        incr gates
    }
}
puts "cts: $bare register clock pins on $gates clock gates given a leaf buffer"

# Hang each macro on the register tree
# The macro takes a buffer of its own at its clock pin, fed from the net above the leaf buffer nearest
# that pin among those of its former clock, so that it is clocked like those registers.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer [[$inst getMaster] getName]] || [string match *_clock_buffer [$inst getName]]} continue
            set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            set below [$output getNet]
            if {$below eq "NULL"} continue
            set drives_register 0
            foreach load [$below getITerms] {
                if {[$load isInputSignal] && ![is_buffer [[[$load getInst] getMaster] getName]]} { set drives_register 1; break }
            }
            if {$drives_register} { lappend leaves [list $inst $current] }
            lappend pending $below
        }
    }
    return $leaves
}
set hung 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set source_net [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [tree_leaves $source_net] {
        lassign $leaf inst parent
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} { error "cts: no leaf buffer under $net_name for [$iterm getName]" }
    lassign $best leaf_inst parent_net
    set macro_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_cell] "${macro_name}_${pin_name}_clock_buffer"]
    set clock_net [odb::dbNet_create $block "${macro_name}_${pin_name}"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation [expr {$pin_x - [microns 1.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    incr hung
    puts [format "cts: %s/%s on %s, %.1f um from leaf %s" $macro_name $pin_name [$parent_net getName] \
        [expr {double($best_distance) / $dbu}] [$leaf_inst getName]]
}
global_connect
detailed_placement
puts "cts: $hung macro clock pins hung on the register tree"

# Sort the clock sinks by the head cell above them
proc head_of {net} {
    global head_of_net head_gates root_name
    set name [$net getName]
    if {[dict exists $head_of_net $name]} { return [dict get $head_of_net $name] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set head [expr {$name eq "clk_bb" ? "clk_bb" : "root"}]
    } else {
        set inst [$driver getInst]
        if {[$inst getName] in $head_gates} {
            set head [$inst getName]
        } elseif {[$inst getName] eq $root_name} {
            set head root
        } else {
            set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            set head [head_of [$input getNet]]
        }
    }
    dict set head_of_net $name $head
    return $head
}

# Measure the mean arrival of each head's sinks at both corners
# Derates are taken off and the divided clocks removed, so that every sink is timed on clk_adc through the
# gates, as in scan shift. The constraints are read again before repair.
proc measure_heads {} {
    global head_of_net sinks
    set head_of_net {}
    set_mode shift
    unset_timing_derate
    set_propagated_clock [all_clocks]
    set_mode func
    unset_timing_derate
    set divided [get_clocks -quiet {clk_h clk_q}]
    if {[llength $divided] > 0} {
        delete_generated_clock $divided
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    global sink_counts
    set figures {}
    set sink_counts {}
    foreach pin $sinks {
        set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        set head [head_of $net]
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        dict incr sink_counts $head
        if {![dict exists $figures $head]} {
            dict set figures $head [list 0 0.0 0.0 1e30 -1e30 1e30 -1e30]
        }
        lassign [dict get $figures $head] count slow_sum fast_sum slow_low slow_high fast_low fast_high
        dict set figures $head [list [incr count] [expr {$slow_sum + $slow}] [expr {$fast_sum + $fast}] \
            [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
            [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]]
    }
    set means {}
    foreach head [lsort [dict keys $figures]] {
        lassign [dict get $figures $head] count slow_sum fast_sum slow_low slow_high fast_low fast_high
        set slow_mean [expr {$slow_sum / $count}]
        set fast_mean [expr {$fast_sum / $count}]
        dict set means $head [list $slow_mean $fast_mean $slow_high]
        puts [format "cts: %-32s %5d sinks  slow %5.1f to %5.1f mean %5.1f  fast %5.1f to %5.1f mean %5.1f ps" \
            $head $count $slow_low $slow_high $slow_mean $fast_low $fast_high $fast_mean]
    }
    return $means
}

proc has_head_below {net} {
    global head_gates
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $head_gates} { return 1 }
        if {[is_buffer [[$inst getMaster] getName]] && [has_head_below [[$inst findITerm Y] getNet]]} { return 1 }
    }
    return 0
}

# Collect the trunk pins of a head: the loads whose branches reach its own sinks alone
proc trunk_pins {net} {
    global head_gates
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $head_gates} continue
        if {[is_buffer [[$inst getMaster] getName]] && [has_head_below [[$inst findITerm Y] getNet]]} {
            set pins [concat $pins [trunk_pins [[$inst findITerm Y] getNet]]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Move a pin up its padding chain
# The pin climbs to the input net of each buffer above it until it has gained what it needs, as long as
# the gain stays within what it may take, and buffers left without loads are removed.
proc climb {iterm needed allowed} {
    global root_name
    set block [ord::get_db_block]
    set gained 0.0
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst getName] eq $root_name || ![is_buffer [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set delay [expr {[get_property [get_pins [$driver getName]] arrival_max_rise]
            - [get_property [get_pins [$input getName]] arrival_max_rise]}]
        if {$gained >= $needed || $gained + $delay > $allowed} break
        $iterm disconnect
        $iterm connect [$input getNet]
        set gained [expr {$gained + $delay}]
        while {[llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] == 0} {
            set above [$input getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $above
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst getName] eq $root_name || ![is_buffer [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
        }
    }
    return $gained
}

# Balance the heads of clk_adc, clk_h and clk_q
# Registers of the three clocks meet at crossing pairs all over the die. The divided heads are brought to
# the mean arrival of the latest large one, with a delay cell on the trunk of each that is early at the
# slow corner by more than the tolerance, unless that would make it late at the fast corner. The clk_adc
# heads would be padded to the same latency, over the clk_adc insertion limit, so they are held below that
# limit instead, by moving them up the tree builder's padding chains, and no further ahead of the divided
# heads than the crossing allowance. The cap leaves 15 ps of the 350 ps limit to routing.
set sinks [lmap pin [all_registers -clock_pins] {
    expr {[regexp {^spare_[gcr]\d+_dff\d+/} [get_full_name $pin]] ? [continue] : $pin}
}]
set tolerance 10.0
set large_head 100
set adc_heads {root u_clock_gen.u_gate_adc_p0.u_icg u_clock_gen.u_gate_adc_p1.u_icg}
set adc_insertion_cap 335.0
set crossing_allowance 40.0
for {set round 1} {$round <= 4} {incr round} {
    puts "cts: balance round $round"
    set means [measure_heads]
    set slow_target -1e30
    set fast_target -1e30
    foreach head [dict keys $means] {
        if {$head eq "clk_bb" || $head in $adc_heads} continue
        lassign [dict get $means $head] slow fast
        if {$slow > $slow_target && [dict get $sink_counts $head] >= $large_head} {
            set slow_target $slow
            set fast_target $fast
        }
    }
    set changes 0
    foreach head [dict keys $means] {
        if {$head eq "clk_bb"} continue
        lassign [dict get $means $head] slow fast latest
        set head_target $slow_target
        set head_fast_target $fast_target
        if {$head in $adc_heads} {
            set head_target [expr {max(min($slow_target, $adc_insertion_cap - ($latest - $slow)),
                $slow_target - $crossing_allowance)}]
            set head_fast_target [expr {$fast_target - ($slow_target - $head_target)}]
        }
        set slow_gap [expr {$head_target - $slow}]
        set fast_gap [expr {$head_fast_target - $fast}]
        if {$head eq "root"} {
            set net [[[$block findInst $root_name] findITerm Y] getNet]
        } else {
            set net [[[$block findInst $head] findITerm GCLK] getNet]
        }
        # Move a clk_adc head over the cap even within the tolerance, which would otherwise take most of
        # the margin that the cap leaves to routing.
        if {$slow_gap < -$tolerance || ($head in $adc_heads && $latest > $adc_insertion_cap)} {
            if {$head eq "root"} {
                set pins [trunk_pins $net]
            } else {
                set pins [list [[$block findInst $head] findITerm CLK]]
            }
            set allowed [expr {$slow - ($slow_target - $crossing_allowance)}]
            set gained 0.0
            foreach iterm $pins {
                set gained [expr {max($gained, [climb $iterm [expr {-$slow_gap}] $allowed])}]
            }
            if {$gained > 0} { incr changes }
            puts [format "cts: %s late by %.1f ps slow, up to %.1f ps taken off its padding" $head [expr {-$slow_gap}] $gained]
            continue
        }
        if {$slow_gap <= $tolerance || $fast_gap < $tolerance / 2} continue
        set by_net {}
        foreach iterm [trunk_pins $net] {
            dict lappend by_net [[$iterm getNet] getName] [get_pins [$iterm getName]]
        }
        foreach {net_name pins} $by_net {
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name clk_balance -net_name clk_balance
            incr changes
        }
        puts [format "cts: %s early by %.1f ps slow, %.1f ps fast, delay cells on %d trunk nets" \
            $head $slow_gap $fast_gap [dict size $by_net]]
    }
    if {$changes == 0} break
    detailed_placement
}

# Rebuild the padding above the heads with fewer, smaller cells
# The tree builder delays the heads of the shorter trees with runs of its large tree cells, each driving
# one or two clock cells within a few microns. Each run on the way to a head is replaced by a chain of
# small cells, built a stage at a time until every load of the run is back within the tolerance of its
# arrival at both corners. The arrivals are all taken first, so that a run further down makes up for
# what one above it missed. Padding within the trees, which balances the sinks of one head, is left alone.
# BUFx4 gives the most delay for its area of these cells, and its delay scales between the corners nearly
# as the tree cells' does. The other padding cells trim a stage.
set padding_reach 10.0
set padding_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}

# Padding helpers
proc input_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc is_clock_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ([string match ICG* [$master getName]] || [is_buffer [$master getName]])}]
}

proc output_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc is_padding {inst} {
    global root_name padding_reach
    if {[$inst getName] eq $root_name || ![is_buffer [[$inst getMaster] getName]]} { return 0 }
    set output [$inst findITerm Y]
    set loads [input_loads [$output getNet]]
    if {[llength $loads] < 1 || [llength $loads] > 2} { return 0 }
    lassign [$output getAvgXY] found x y
    foreach load $loads {
        if {![is_clock_cell [$load getInst]]} { return 0 }
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > [microns $padding_reach]} { return 0 }
    }
    return 1
}

proc collect_padding {net} {
    global padding padding_order head_gates
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[$inst getName] in $head_gates} {
            collect_padding [[$inst findITerm GCLK] getNet]
            continue
        }
        if {![is_buffer [[$inst getMaster] getName]] || ![has_head_below [[$inst findITerm Y] getNet]]} continue
        if {[is_padding $inst]} {
            dict set padding [$inst getName] 1
            lappend padding_order $inst
        }
        collect_padding [[$inst findITerm Y] getNet]
    }
}

# Return the slow and fast arrival at the output of a load's cell
proc arrivals {iterm} {
    set pin [get_pins [[output_of [$iterm getInst]] getName]]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc hang {taps net} {
    foreach tap $taps {
        set iterm [lindex $tap 0]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

proc early_taps {taps} {
    global tolerance
    return [lmap tap $taps { expr {[lindex $tap 1] - [lindex [arrivals [lindex $tap 0]] 0] > $tolerance ? $tap : [continue]} }]
}

# Return how late the latest load is at the slow corner, and how far the worst load is off at both corners
proc tap_error {taps} {
    set late 0.0
    set error 0.0
    foreach tap $taps {
        lassign $tap iterm slow fast
        lassign [arrivals $iterm] now_slow now_fast
        set late [expr {max($late, $now_slow - $slow)}]
        set error [expr {max($error, abs($slow - $now_slow) + abs($fast - $now_fast))}]
    }
    return [list $late $error]
}

proc rebuild_run {top taps} {
    global padding_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [[$top findITerm A] getNet]
    set top_name [$top getName]

    # Hang the loads on the net above the run and take the run out
    hang $taps $input
    set run [list $top]
    set removed 0
    while {[llength $run]} {
        set run [lassign $run inst]
        set net [[$inst findITerm Y] getNet]
        foreach load [input_loads $net] { lappend run [$load getInst] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }

    # Add a stage for the loads that are early by more than the tolerance
    # The loads that stay are taken again once the stage drives the others, since a small cell is quicker
    # with fewer loads. The stage above is then given the padding cell that leaves none of them late at
    # the slow corner and brings them closest to their arrivals at both corners. Lateness is avoided first
    # because the balance holds the clk_adc heads at the insertion cap, while the crossings have room.
    set net $input
    set driver ""
    set pending $taps
    set stages 0
    while {1} {
        set stage ""
        set movers {}
        set trimmed 0
        for {set pass 0} {$pass < 6} {incr pass} {
            estimate_parasitics -placement
            set stayers [lmap tap $pending { expr {$tap in $movers ? [continue] : $tap} }]
            set early [early_taps $stayers]
            if {[llength $early]} {
                set movers [concat $movers $early]
                if {$stage eq ""} {
                    set x 0.0
                    set y 0.0
                    foreach tap $early {
                        lassign [[lindex $tap 0] getAvgXY] found load_x load_y
                        set x [expr {$x + $load_x}]
                        set y [expr {$y + $load_y}]
                    }
                    set location [list [expr {$x / [llength $early] / $dbu}] [expr {$y / [llength $early] / $dbu}]]
                    set pins [lmap tap $early { get_pins [[lindex $tap 0] getName] }]
                    set stage [get_full_name [insert_buffer -buffer_cell [lindex $padding_cells 0] -load_pins $pins \
                        -location $location -buffer_name clk_delay -net_name clk_delay]]
                } else {
                    hang $early [[[$block findInst $stage] findITerm Y] getNet]
                }
                set trimmed 0
                continue
            }
            if {$driver eq "" || [llength $stayers] == 0 || $trimmed} break
            set best ""
            foreach cell $padding_cells {
                replace_cell $driver $cell
                lassign [tap_error $stayers] late error
                set late [expr {max($late, 0.0)}]
                if {$best eq "" || $late < $best_late || ($late == $best_late && $error < $best_error)} {
                    set best $cell
                    set best_late $late
                    set best_error $error
                }
            }
            replace_cell $driver $best
            set trimmed 1
        }
        if {$stage eq ""} break
        set driver $stage
        set net [[[$block findInst $stage] findITerm Y] getNet]
        set pending $movers
        if {[incr stages] > 20} { error "cts: padding run from $top_name still early after 20 stages" }
    }
    estimate_parasitics -placement
    return [concat $removed $stages [tap_error $taps]]
}

# Find the runs and the arrivals of their loads
estimate_parasitics -placement
set padding {}
set padding_order {}
collect_padding [$block findNet clk_adc]
set runs {}
foreach inst $padding_order {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [dict exists $padding [[$driver getInst] getName]]} continue
    set taps {}
    set run [list $inst]
    while {[llength $run]} {
        set run [lassign $run cell]
        foreach load [input_loads [[$cell findITerm Y] getNet]] {
            if {[dict exists $padding [[$load getInst] getName]]} {
                lappend run [$load getInst]
            } else {
                lappend taps [concat [list $load] [arrivals $load]]
            }
        }
    }
    lappend runs [list $inst $taps]
}
# Rebuild each run
set removed_total 0
set stages_total 0
foreach entry $runs {
    lassign $entry top taps
    set top_name [$top getName]
    lassign [rebuild_run $top $taps] removed stages late error
    incr removed_total $removed
    incr stages_total $stages
    puts [format "cts: padding run from %s, %d cells for %d loads, rebuilt with %d stages, late by %.1f ps, off by %.1f ps at most" \
        $top_name $removed [llength $taps] $stages $late $error]
}
detailed_placement
puts "cts: [llength $runs] padding runs, $removed_total cells rebuilt as $stages_total stages"

# Measure the heads as rebuilt
measure_heads

# Time the tree with its real latencies
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

# Repair the nets that the moved clock head stretched, the test controls' too
hold_spare_flops
source $flow_dir/test_controls.tcl

# Reorder the scan chains by clock arrival
source $flow_dir/scan_reorder.tcl

# Repair setup, then hold in every scene
# Hold is repaired with a margin, and the macros' inputs need about 50 ps of it, so buffers gather in
# front of their pin columns.
repair_timing -setup -skip_pin_swap
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

free_spare_flops
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog -remove_cells {TAPCELL*} $out_dir/cts.v
