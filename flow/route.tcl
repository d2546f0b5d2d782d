# Routing
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_db $::env(CTS_DB)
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC_*}

# Route globally
# M8 and M9 carry the power mesh alone, so signals stop at M7. The router stops with an error on overflow
# that it cannot remove, and writes the congestion report only then.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $flow_dir/test_controls.tcl
repair_timing -setup -skip_pin_swap

# Repair hold last
# Run after the test-control repair, whose resizing took up to 5 ps of repaired hold at the macros' data
# inputs. The margin covers what FF endpoints lose from these estimates to extraction (6.7 ps at most) and
# the 6 ps that timing inside a top costs.
set hold_margin 13
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Check antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so there is nothing to
# repair. The check stays, to show that count.
puts "route: antenna violations [check_antennas]"

free_spare_flops
write_db $out_dir/groute.odb
write_def $out_dir/groute.def

# Route in detail
# The time limit stops a route that does not converge, with its violations left in the report.
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 5400

# Count the violations left
puts "route: detailed route violations [route_violations $out_dir/route_drc.rpt]"

write_db $out_dir/route.odb
write_def $out_dir/route.def

# Report on extracted wires
# Extraction drops the router's patches, so the database is written first. The two corners share one
# set of extraction rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
