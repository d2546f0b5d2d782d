# Worst path of every timing path group at one mode and corner

set project [file dirname [file dirname [file normalize [info script]]]]
set columns {kind mode corner group sta_group launch capture setup_ps setup_endpoints hold_ps hold_endpoints
    setup_start setup_end setup_depth setup_vt setup_wire_pct hold_start hold_end hold_depth hold_vt hold_wire_pct
    detail}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

proc fail {message} {
    puts "path groups: FAIL, $message"
    exit 1
}

foreach name {NETLIST SPEF SDC MODE CORNER TSV WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "lyndhurst_dfe"}]
if {$corner ni {SS FF}} { fail "no corner '$corner', give SS or FF" }
foreach name {NETLIST SPEF SDC} {
    if {![file isfile $::env($name)]} { fail "no $name file $::env($name)" }
}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set ::GRADE $::env(GRADE) }
set work $::env(WORK)
file mkdir $work

# The file a link points to, through every link on the way
proc resolved {path} {
    set path [file normalize $path]
    for {set hops 0} {[file type $path] eq "link" && $hops < 16} {incr hops} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

# The Liberty file, or a copy with the kit's clock gate fault mended as sign-off mends it: the ICG's falling
# GCLK arc carries the condition "(ENA) + (!ENA * SE)", and where case analysis makes that 1 (a gate held open,
# as every gate is in scan shift) the timer disables the unconditional rising arc, so no rising edge passes.
proc timer_view {path work} {
    if {[file extension $path] ne ".lib"} { return $path }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} mended]
    if {!$count} { return $path }
    file mkdir $work/liberty
    set copy $work/liberty/[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $mended
    close $handle
    puts "path groups: [file tail $path] read as a copy without the condition on $count ICG falling arcs"
    return $copy
}

# This corner's standard cells in all three threshold flavours, and the macros, whose one view serves every corner
proc corner_libraries {corner work macros} {
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    set seen {}
    foreach vt {RVT LVT SLVT} {
        set files [lsort [glob -nocomplain $folder/asap7sc7p5t_*_${vt}_${corner}_*.lib $folder/asap7sc7p5t_*_${vt}_${corner}_*.lib.gz]]
        set count 0
        foreach path $files {
            # The FAKE files hold multi-bit flops that have no LEF master and that no netlist of the flow uses.
            if {[string match *_FAKE.lib [file tail $path]]} continue
            set real [resolved $path]
            if {[dict exists $seen $real]} {
                puts "path groups: [file tail $path] is the file [file tail [dict get $seen $real]] already read"
                continue
            }
            dict set seen $real $path
            lappend libraries [timer_view $path $work]
            incr count
        }
        if {!$count} { fail "no $vt Liberty file at $corner in $folder" }
    }
    foreach macro $macros {
        if {![file isfile $folder/$macro.lib]} { fail "no macro Liberty file $folder/$macro.lib" }
        lappend libraries $folder/$macro.lib
    }
    return $libraries
}

# Load the layout's netlist with this corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
set libraries [corner_libraries $corner $work $macros]
foreach library $libraries { read_liberty $library }
puts "path groups: $mode $corner, [llength $libraries] Liberty files"
read_verilog $::env(NETLIST)
link_design $top

# Check that a built tree drives every register clock pin, since the clocks are propagated below
# A tie cell drives the clock pin of an unused spare flip-flop, which is on no tree, so such pins are left out.
source $project/scripts/clock_pin_driver.tcl
set treed 0
set tied 0
set untreed {}
foreach pin [all_registers -clock_pins] {
    switch -- [lindex [clock_pin_driver $pin] 0] {
        tree { incr treed }
        tie { incr tied }
        default { lappend untreed [get_full_name $pin] }
    }
}
if {[llength $untreed]} {
    fail "$mode $corner, [llength $untreed] register clock pins have no built tree and no tie cell on their net, such as [lindex $untreed 0]"
}
puts "path groups: $mode $corner, $treed register clock pins on the built tree, $tied driven by a tie cell left out"

# Propagate the clocks: the netlist is a routed layout's.
# The SDC sets the port budgets from the mean clock arrival at the registers (at_mean_arrival), so the
# parasitics are read before it, as sign-off reads them; without them the reference register differs and
# port paths move by about a picosecond. They are read again after it, so that the SDC's loads reach every net.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Time as sign-off does: on-chip variation, recovery and removal, and gating checks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Every net with a load must have its parasitics: a SPEF of another layout or a cut one stops the session.
# Drivers of nets without a load (the unused outputs of full adders) are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "cannot read report_parasitic_annotation" }
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
        set nets [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set nets [get_nets -quiet $name]
    } else {
        fail "cannot find the unannotated driver '$name'"
    }
    foreach net $nets {
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics in $::env(SPEF), such as [lindex $loaded 0]"
}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
puts "path groups: $mode $corner, clocks $clock_names, $unannotated drivers without parasitics, none of them with a load"

# Times of the session in picoseconds
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc ui_ps {value} { expr {[sta::time_ui_sta $value] * 1e12} }

# A clock gate's enable check: the captured cell drives a clock
set gate_cache {}
proc is_gate {pin} {
    global gate_cache
    if {[$pin is_top_level_port]} { return 0 }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $gate_cache $name]} {
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1; break }
        }
        dict set gate_cache $name $gate
    }
    return [dict get $gate_cache $name]
}

# The timer's own group of a path end, and the kind of check within it
proc sta_group {end} {
    set role [$end check_role]
    if {[$end is_path_delay]} { return "path delay" }
    if {$role in {recovery removal}} { return "asynchronous" }
    if {[$end is_gated_clock]} { return "gated clock" }
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} { return "none" }
    return [get_name $clock]
}
proc kind {end group} {
    switch -- $group {
        "path delay" { return "path delay" }
        "asynchronous" { return "recovery/removal" }
        "gated clock" { return "inferred gating" }
    }
    if {[$end is_check] && [is_gate [$end pin]]} { return "clock gating" }
    return "clock"
}

# Depth, Vt mix and wire share of a path's data part, from the launch clock pin (or input port) to the endpoint
proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { return $vt }
    return other
}
proc instance_of {pin} { string range $pin 0 [expr {[string last / $pin] - 1}] }
proc path_detail {end group} {
    # The timer's own report of the path, clock network and input pins included
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_fields 1 0 0 0 0 0 0 0
    sta::set_report_path_digits 4
    sta::set_report_path_no_split 1
    sta::redirect_string_begin
    set code [catch { sta::report_path_ends [list $end] } message]
    set text [sta::redirect_string_end]
    if {$code} { error "cannot report the path to [get_full_name [$end pin]]: $message" }
    if {![regexp -line {^Path Group: (.*)$} $text -> reported] || $reported ne $group} {
        error "the path to [get_full_name [$end pin]] is in the timer's group '[expr {[info exists reported] ? $reported : {}}]', not '$group'"
    }

    # Pins and arrivals up to the data arrival time
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((.*)\)\s*$} $line -> time pin cell]} {
            lappend pins [list $pin $cell [expr {[sta::time_ui_sta $time] * 1e12}]]
        }
    }
    set start_name [get_full_name [get_property $end startpoint]]
    set index [lsearch -exact -index 0 $pins $start_name]
    if {$index < 0} { error "the report of the path to [get_full_name [$end pin]] does not show its startpoint $start_name" }
    if {[lindex $pins end 0] ne [get_full_name [$end pin]]} {
        error "the report of the path to [get_full_name [$end pin]] ends at [lindex $pins end 0]"
    }

    # A register's output is the startpoint; the data path begins at its clock pin, one pin earlier
    set from_register 0
    if {$index > 0 && [lindex $pins $index 1] ni {in out}
            && [instance_of [lindex $pins $index-1 0]] eq [instance_of $start_name]} {
        set from_register 1
        incr index -1
    }
    set depth 0
    set wire 0.0
    set counts [dict create R 0 L 0 SL 0 other 0]
    lassign [lindex $pins $index] previous_pin previous_cell previous_time
    set begin $previous_time
    foreach point [lrange $pins $index+1 end] {
        lassign $point pin cell time
        if {$cell ni {in out} && $previous_cell ni {in out} && [instance_of $pin] eq [instance_of $previous_pin]} {
            # A cell arc; the first one out of a register is the launch, which the depth leaves out
            dict incr counts [vt_of $cell]
            if {!($from_register && $previous_pin eq [lindex $pins $index 0])} { incr depth }
        } else {
            set wire [expr {$wire + $time - $previous_time}]
        }
        lassign $point previous_pin previous_cell previous_time
    }
    set total [expr {$previous_time - $begin}]
    set share [expr {$total > 0 ? [format %.1f [expr {100.0 * $wire / $total}]] : ""}]
    set vt "[dict get $counts R]/[dict get $counts L]/[dict get $counts SL]/[dict get $counts other]"
    return [list [lindex $pins $index 0] [get_full_name [$end pin]] $depth $vt $share]
}

# Collect the worst path end and the endpoints of each group, launch and capture clock at one delay
array set worst {}
array set detail {}
array set endpoints {}
proc collect {ends delay launch} {
    global worst detail endpoints
    set fresh {}
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set group [sta_group $end]
        set clock [$end target_clk]
        set capture [expr {$clock in {NULL ""} ? "none" : [get_name $clock]}]
        set key [list [kind $end $group] $group $launch $capture]
        set slack [$end slack]
        dict set endpoints($key,$delay) [get_full_name [$end pin]] 1
        if {![info exists worst($key,$delay)] || $slack < [lindex $worst($key,$delay) 0]} {
            set worst($key,$delay) [list $slack $end]
            dict set fresh $key 1
        }
    }
    # Path ends live only until the next search, so read the worst ones now
    foreach key [dict keys $fresh] {
        lassign $worst($key,$delay) slack end
        set detail($key,$delay) [path_detail $end [lindex $key 1]]
        set worst($key,$delay) [list $slack {}]
    }
}

set everything 100000000
if {[catch {
    foreach launch $clock_names {
        foreach delay {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -path_delay $delay -group_path_count $everything \
                -endpoint_path_count 1]
            puts "path groups: $mode $corner, $delay paths launched by $launch at [llength $ends] endpoints"
            collect $ends $delay $launch
        }
    }
} message]} { fail "$mode $corner, the search by launch clock stopped: $message" }

# Check every group that the timer holds against the figures above, and take in paths launched by no clock
set groups [sta::path_group_names]
puts "path groups: $mode $corner, the timer's groups: [join $groups {, }]"
set empty {}
foreach group $groups {
    if {![sta::is_path_group_name $group]} { fail "$mode $corner, '$group' is listed but is no path group" }
    if {$group eq "unconstrained"} {
        # Paths without a required time, which no check times. Their number changes with the searches made
        # before (36 func SS endpoints after those above, 18,246 in a fresh session), so the group is read and
        # reported, and not counted.
        foreach delay {max min} {
            if {[catch {find_timing_paths -unconstrained -path_group [list $group] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1} ends]} {
                fail "$mode $corner, group '$group' cannot be read: $ends"
            }
        }
        set has_unconstrained 1
        continue
    }
    set found 0
    foreach delay {max min} {
        if {[catch {find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count $everything \
                -endpoint_path_count 1} ends]} {
            fail "$mode $corner, group '$group' cannot be read: $ends"
        }
        set unclocked {}
        set names {}
        set least ""
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            set slack [$end slack]
            if {$least eq "" || $slack < $least} { set least $slack }
            dict set names [get_full_name [$end pin]] 1
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} { lappend unclocked $end }
        }
        if {[llength $unclocked]} { collect $unclocked $delay none }
        incr found [dict size $names]

        # The same endpoints and worst slack as the rows of this group, or the split above is wrong
        set mine {}
        set mine_least ""
        foreach name [array names worst *,$delay] {
            set key [lindex [split $name ,] 0]
            if {[lindex $key 1] ne $group} continue
            set mine [dict merge $mine $endpoints($name)]
            set slack [lindex $worst($name) 0]
            if {$mine_least eq "" || $slack < $mine_least} { set mine_least $slack }
        }
        if {[dict size $mine] != [dict size $names]} {
            fail "$mode $corner, group '$group' has [dict size $names] $delay endpoints, and the launch clocks give [dict size $mine]"
        }
        foreach name [dict keys $names] {
            if {![dict exists $mine $name]} { fail "$mode $corner, group '$group' endpoint $name has no launch clock row" }
        }
        if {$least ne "" && abs($least - $mine_least) > 1e-14} {
            fail "$mode $corner, group '$group' $delay worst [ps $least] ps, and the launch clocks give [ps $mine_least] ps"
        }
        puts [format "path groups: %s %s, group %-14s %s %6d endpoints, worst %s ps" $mode $corner '$group' $delay \
            [dict size $names] [expr {$least eq "" ? "none" : [ps $least]}]]
    }
    if {!$found} { lappend empty $group }
}

# Write the table, complete or not at all
proc clean {text} { string map {"\t" " " "\n" " "} $text }
set order {clock "clock gating" "path delay" "recovery/removal" "inferred gating"}
set keys {}
foreach name [array names worst] { dict set keys [lindex [split $name ,] 0] 1 }
set sorted [lsort -command {apply {{a b} {
    global order clock_names
    foreach index {0 2 3} list [list $order [concat $clock_names none] [concat $clock_names none]] {
        set x [lsearch -exact $list [lindex $a $index]]
        set y [lsearch -exact $list [lindex $b $index]]
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare $a $b]
}}} [dict keys $keys]]

set partial $::env(TSV).part
set table [open $partial w]
puts $table [join $columns \t]
foreach key $sorted {
    lassign $key kind group launch capture
    set label "$launch to $capture"
    if {$kind ne "clock"} { append label ", $kind" }
    set cells [list $kind $mode $corner $label $group $launch $capture]
    foreach delay {max min} {
        if {[info exists worst($key,$delay)]} {
            lappend cells [ps [lindex $worst($key,$delay) 0]] [dict size $endpoints($key,$delay)]
        } else {
            lappend cells "" 0
        }
    }
    foreach delay {max min} {
        if {[info exists detail($key,$delay)]} { lappend cells {*}$detail($key,$delay) } else { lappend cells {} {} {} {} {} }
    }
    lappend cells ""
    puts $table [join [lmap cell $cells { clean $cell }] \t]
}
foreach group $empty {
    set kinds {asynchronous recovery/removal "gated clock" "inferred gating" "path delay" "path delay"}
    set kind [expr {[dict exists $kinds $group] ? [dict get $kinds $group] : "clock"}]
    puts $table [join [list $kind $mode $corner $group $group "" "" "" 0 "" 0 "" "" "" "" "" "" "" "" "" "" "no path in this mode"] \t]
}
if {[info exists has_unconstrained]} {
    puts $table [join [list unconstrained $mode $corner unconstrained unconstrained "" "" "" "" "" "" "" "" "" "" "" "" "" "" \
        "" "" "paths without a required time, not timed"] \t]
}
puts $table [join [list end $mode $corner "" "" "" "" "" "" "" "" "" "" "" "" "" "" "" "" "" "" \
    "[llength $libraries] Liberty files, $unannotated drivers of nets without a load have no parasitics, $tied register clock pins driven by a tie cell left out"] \t]
close $table
file rename -force $partial $::env(TSV)
puts "path groups: $mode $corner, [llength $sorted] groups written to $::env(TSV)"
