# Metal-only change: final views and timing
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Mark dont_touch again
# DEF does not carry the flag, so the start's marks, less the spares now in use, are set again.
set touch_file [open $::env(DONT_TOUCH)]
set marked 0
while {[gets $touch_file line] >= 0} {
    lassign [split $line \t] kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "metal eco: $kind $name of the dont_touch list is not in the layout" }
    $object setDoNotTouch 1
    incr marked
}
close $touch_file
puts "metal eco: $marked instances and nets marked dont_touch again"

# Check the placement and the routing of the whole layout
check_placement -verbose
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "metal eco: router check of the whole layout, [route_violations $out_dir/final_drc.rpt] violations"

# Write the final database, DEF and netlists
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $out_dir/final_power.v

# Extract and report
# Extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "metal eco: after, %-10s worst setup %8.1f ps, worst hold %8.1f ps" \
        $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
