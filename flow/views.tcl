# Hand-off views of one mode and corner
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl

# Load this corner alone
# A session with several corners gives the fast view the slow clock-to-output, which hides hold at the top.
if {$corner eq "fast"} {
    set ::env(LIBRARIES) [string map {_SS_ _FF_} $::env(LIBRARIES)]
}
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }
# Take the thread count that make gives, since the hook sets the flow's own
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_db $::env(FINAL_DB)

# Drop the port drivers from a copy of the stand-alone constraints
# A driving cell would be counted into every arc of the model, so the views are timed with ideal drivers
# and the top adds its own.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set handle [open $out_dir/views_${mode}_$corner.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} { puts $handle $line }
}
close $handle
read_sdc $out_dir/views_${mode}_$corner.sdc
read_spef $::env(SPEF)

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $out_dir/${top}_${mode}_$corner.lib
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
puts "views: wrote the $mode view of $top at the $corner corner"
