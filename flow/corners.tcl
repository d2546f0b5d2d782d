# Both corners of every mode
# Each mode keeps its own constraints and each corner its own Liberty, so that repair sees every corner
# alone and the hold of scan shift, which the functional constraints switch off. The kit script gets an
# empty list, since the libraries of both corners are read here. The macros have one view for both.
set slow_libraries $::env(LIBRARIES)
set fast_libraries [string map {_SS_ _FF_} $slow_libraries]
set ::env(LIBRARIES) {}
source $flow_dir/kit.tcl
foreach library [concat $slow_libraries $fast_libraries] {
    read_liberty $library
}
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }
