# Synthesis of the top at the slow corner
lassign $argv top file_list sdc out_dir threads
set_thread_count $threads

# Read the slow-corner libraries, macros last
foreach library $::env(LIBRARIES) {
    read_liberty $library
}

# Bar the platform's weak cells and every flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx*DC_*}

# Keep registers as the RTL names them, never their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of every enabled register set of 32 bits or more
# An enabled flop otherwise costs a flop, an inverter and a hold multiplexer on this kit.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# Read the RTL
set sources {}
set options {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend options -include $folder
    } elseif {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}

# Take the macros and the clock gate cell from Liberty, whatever models the sources hold
foreach cell {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 ICGx1_ASAP7_75t_R} {
    lappend options -blackbox $cell
}
read_rtl -top $top {*}$options {*}$sources
link_design $top

# Keep the instantiated clock gates
set_dont_touch [get_cells -quiet *u_icg]

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
write_netlist -noattr $out_dir/$top.v
