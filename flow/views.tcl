# Hand-off views of one corner
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
source $flow_dir/settings.tcl

# Load this corner alone
# A session with several corners gives the fast view the slow clock-to-output, which hides hold at the top.
if {$corner eq "fast"} {
    set ::env(LIBRARIES) [string map {_SS_ _FF_} $::env(LIBRARIES)]
}
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Take the drivers off the ports
# A port's driving cell would be counted into every arc of the model, so the top gets ideal drivers here
# and adds its own.
set_drive 0 [all_inputs]

write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
}
puts "views: wrote the $corner view of $top"
