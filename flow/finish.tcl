# Fill and final views
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

# Fill every row
# Plain fillers of both threshold flavors, since a gap takes the implant of its neighbours. Decap cells
# are left out: placed after routing, they can break the spacing to wires already there.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Count the empty sites left
set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    incr used_sites [expr {[$master getWidth] / $site_width}]
}
puts "finish: $used_sites of $row_sites row sites covered by cells, taps and fill"

# Check the routing after fill
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "finish: router check after fill, [route_violations $out_dir/final_drc.rpt] violations"

write_db $out_dir/filled.odb
write_def $out_dir/filled.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/filled.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $out_dir/filled_power.v

# Extract for comparison with earlier releases
# Extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/filled.spef
