# Timing ECO on the routed and filled block
# LVT cells move back to RVT where slack allows, and then the last setup and hold misses, at both corners
# of both modes, are repaired on the extracted wires of the filled layout. Only the repaired cells and their nets change: fill comes out, the unchanged cells
# are locked while the new ones are legalized, the changed nets are rerouted incrementally, and the rows
# are filled again. With nothing to repair, the layout passes through unchanged.
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_db $::env(FILLED_DB)
source $flow_dir/spare_flops.tcl
hold_spare_flops
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC_*}
set block [ord::get_db_block]
read_spef $::env(FILLED_SPEF)

# Move cells back to RVT where slack allows
# Synthesis and repair chose LVT by their own estimates, so many LVT cells sit on paths with slack to spare.
# A cell keeps its footprint and pins in the other flavor, so the wires stay as they are. Cells on the
# clock network keep their flavor, since the trees were balanced with it. Each pass swaps the cells whose
# worst setup slack is above its threshold, then takes back the swaps on every path that fell under the
# margin. The swaps come ahead of the hold repair, since they slow data paths and so change hold.
set vt_margin 20.0
proc rvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} rvt_name]} { return NULL }
    return [[ord::get_db] findMaster $rvt_name]
}
proc on_clock_network {inst} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc instance_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set lvt_before 0
set candidates {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master_name] || [string match {FILLER*} $master_name]
        || [string match {TAPCELL*} $master_name]} continue
    incr lvt_before
    # Leave the port buffers, which the clock tree stage holds dont_touch
    if {[on_clock_network $inst] || [rvt_master $inst] eq "NULL" || [string match spare_* [$inst getName]]
        || [$inst isDoNotTouch]} continue
    lappend candidates $inst
}
set swapped {}
foreach threshold {200.0 120.0 80.0 50.0} {
    set batch {}
    foreach inst $candidates {
        if {[dict exists $swapped [$inst getName]]} continue
        set slack [instance_slack $inst]
        if {$slack > $threshold} {
            lappend batch [list $inst [[$inst getMaster] getName]]
        }
    }
    foreach entry $batch {
        lassign $entry inst lvt_name
        replace_cell [get_cells [$inst getName]] [[rvt_master $inst] getName]
        dict set swapped [$inst getName] $lvt_name
    }
    set restored 0
    for {set round 1} {$round <= 20} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} break
        set back {}
        foreach path $paths {
            foreach point [get_property $path points] {
                if {[catch { get_full_name [get_property [get_property $point pin] instance] } name]} continue
                if {[dict exists $swapped $name] && [lsearch -exact $back $name] < 0} { lappend back $name }
            }
        }
        if {![llength $back]} break
        foreach name $back {
            replace_cell [get_cells $name] [dict get $swapped $name]
            dict unset swapped $name
            incr restored
        }
    }
    puts [format "eco: cells above %.0f ps moved to RVT: %d, %d taken back, worst setup %.1f ps" \
        $threshold [llength $batch] $restored [worst_slack -max]]
}
set lvt_after 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $master_name] && ![string match {FILLER*} $master_name]
        && ![string match {TAPCELL*} $master_name]} { incr lvt_after }
}
puts "eco: LVT cells $lvt_before before, $lvt_after after, [dict size $swapped] moved to RVT"

# Margins
# The routing stage repaired hold to 13 ps on estimated wires. Here the wires are extracted as sign-off
# extracts them, so only a few ps are kept, against the 4 to 6 ps that timing inside a top can take.
set setup_margin 0
set hold_margin 6
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: after the RVT swaps, before repair, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# Record every net's pins, so that the nets that the repair changes can be found
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
    }
    return [lsort $pins]
}

set changed_nets {}
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [net_signature $net]
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend fixed [$inst getName] }
    }

    # Repair with fill out of the rows
    remove_fillers
    global_route -start_incremental
    if {$setup_before < $setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin

    # Legalize the new and resized cells around the locked ones
    set locked {}
    foreach name $fixed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Reroute the nets whose pins changed or moved
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        lappend changed_nets $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
    puts "eco: [llength $changed_nets] nets changed by the repair"
    detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 3600
    puts "eco: detailed route violations [route_violations $out_dir/eco_drc.rpt]"

    # Fill again
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

# Check the whole layout's routing
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "eco: router check of the whole layout, [route_violations $out_dir/final_drc.rpt] violations"

# Write the final database, DEF and netlists
free_spare_flops
write_db $out_dir/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $out_dir/final_power.v

# Extract and report
# Extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
