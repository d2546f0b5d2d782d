# Metal-only change: routing of the changed nets
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

# Read the patched layout and its changed nets
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set changed {}
set net_file [open $::env(CHANGED_NETS)]
while {[gets $net_file name] >= 0} {
    if {$name ne ""} { dict set changed $name 1 }
}
close $net_file

# Hold every other net
# The router may move the wires of neighbouring nets, clock trunks included, even when they are FIXED or
# dont_touch. It never moves special wiring, so each held net is made special with its wires copied into
# special wires, shape by shape.
set start [clock milliseconds]
set held 0
set shape_count 0
odb::dbShape shape
odb::dbWireShapeItr wire_shapes
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        wire_shapes begin $wire
        while {[wire_shapes next shape]} {
            set box [shape getBox]
            if {[shape isVia]} {
                set via [shape getTechVia]
                if {$via eq "NULL"} { set via [shape getVia] }
                set via_box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] \
                    [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shape_count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "metal eco: %d nets held as special wiring, %d shapes, in %.1f s" \
    $held $shape_count [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set start [clock milliseconds]
global_route -critical_nets_percentage 0 -congestion_report_file $out_dir/congestion.rpt
set global_time [expr {([clock milliseconds] - $start) / 1000.0}]
set start [clock milliseconds]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set detailed_time [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "metal eco: router time, global %.1f s, detailed %.1f s" $global_time $detailed_time]
puts "metal eco: detailed route violations [route_violations $out_dir/route_drc.rpt]"

# Count the routed nets
set routed 0
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] ne "NULL"} { incr routed }
}
puts "metal eco: nets rerouted by the router $routed of [dict size $changed]"

write_def $out_dir/routed.def
