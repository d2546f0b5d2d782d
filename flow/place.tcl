# Global placement, scan stitch and detailed placement
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC_*}
global_placement -timing_driven -density $place_density

# Stitch the chains on the placed flops
source $flow_dir/scan_stitch.tcl

# Add the spare cell clusters
source $flow_dir/spares.tcl
source $flow_dir/spare_flops.tcl
global_connect

# Buffer the nets that scan and placement left long, then legalize
hold_spare_flops
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
improve_placement
detailed_placement
check_placement -verbose

# Check
source $flow_dir/checks.tcl

# Report
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $flow_dir/report_timing.tcl
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -unconstrained -path_delay max -group_path_count 1

free_spare_flops
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog -remove_cells {TAPCELL*} $out_dir/place.v
