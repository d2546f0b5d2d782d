# Timing ECO on the routed and filled block
# The last setup and hold misses, at both corners of both modes, are repaired on the extracted wires of
# the filled layout. Only the repaired cells and their nets change: fill comes out, the unchanged cells
# are locked while the new ones are legalized, the changed nets are rerouted incrementally, and the rows
# are filled again. With nothing to repair, the layout passes through unchanged.
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_db $::env(FILLED_DB)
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

# Margins
# The routing stage repaired hold to 13 ps on estimated wires. Here the wires are extracted as sign-off
# extracts them, so only a few ps are kept, against the 4 to 6 ps that timing inside a top can take.
set setup_margin 0
set hold_margin 6
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before repair, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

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
