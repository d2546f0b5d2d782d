# Metal-only change on the filled block
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/router_report.tcl
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

read_db $::env(FILLED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# Find internal loads on output port nets
# A gate input on the net between an output's port buffer and its pin sees the pin's load in the slew
# that it takes, and a timing view written with that load puts the slew on every path through the gate.
# Each such input moves to the buffer's input net, which carries the same value.
set moves {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port_net [$bterm getNet]
    set driver {}
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        puts "eco: FAIL, [$bterm getName] is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
        exit 1
    }
    set buffer_input [$buffer findITerm A]
    set inner_net [$buffer_input getNet]
    foreach iterm $loads {
        lappend moves [list [$bterm getName] [$iterm getInst] [[$iterm getMTerm] getName] $port_net $inner_net]
    }
}
puts "eco: [llength $moves] internal loads on output port nets"

# Move the loads
global_route -start_incremental
set touched {}
foreach move $moves {
    lassign $move port inst pin port_net inner_net
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $inner_net
    puts "eco: $port [$inst getName]/$pin ([[$inst getMaster] getName]) moved from [$port_net getName] to [$inner_net getName]"
    foreach net [list $port_net $inner_net] {
        if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

# Route the changed nets in detail
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 -droute_time_limit 3600
puts "eco: detailed route violations [route_violations $out_dir/eco_drc.rpt]"

# Check the whole layout's routing
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
puts "eco: router check of the whole layout, [route_violations $out_dir/final_drc.rpt] violations"

# Write the final database, DEF and netlists
write_db $out_dir/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $out_dir/final_power.v

# Extract, then time the paths through the moved pins at the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
foreach move $moves {
    lassign $move port inst pin
    set name [$inst getName]/$pin
    report_checks -through [get_pins $name] -path_delay min -format full -digits 1
    report_checks -through [get_pins $name] -path_delay max -format full -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
