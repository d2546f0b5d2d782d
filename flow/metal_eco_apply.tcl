# Metal-only change: connections
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl

# Load both corners in both modes
source $flow_dir/corners.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
source $flow_dir/rc.tcl
read_spef $::env(START_SPEF)
set block [ord::get_db_block]

# Report the start's slack in every scene
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "metal eco: before, %-10s worst setup %8.1f ps, worst hold %8.1f ps" \
        $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Read the checked statements of the patch
set statements {}
set statement_file [open $::env(STATEMENTS)]
while {[gets $statement_file line] >= 0} {
    lappend statements [split $line \t]
}
close $statement_file

# Find what a statement names, or stop at its line
proc patch_error {number text} {
    error "metal eco: $::env(PATCH):$number: $text"
}

proc patch_inst {number name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { patch_error $number "no instance $name" }
    return $inst
}

proc patch_pin {number inst_name pin} {
    set inst [patch_inst $number $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { patch_error $number "$inst_name has no pin $pin" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { patch_error $number "$inst_name/$pin is a supply pin" }
    if {[$inst isDoNotTouch]} { patch_error $number "$inst_name is dont_touch and no use line takes it" }
    return $iterm
}

proc patch_net {number name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { patch_error $number "no net $name" }
    if {[$net isSpecial]} { patch_error $number "$name is a supply net" }
    return $net
}

# Move a pin to another net, or off its net, with dont_touch lifted from both nets meanwhile
proc move_pin {iterm net} {
    global changed
    set old [$iterm getNet]
    set held {}
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend held $touched
        }
    }
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
        $iterm connect $net
    }
    foreach touched $held {
        $touched setDoNotTouch 1
    }
}

# Clear dont_touch on the spares taken into use
set changed {}
set used 0
foreach statement $statements {
    lassign $statement number kind name
    if {$kind ne "use"} continue
    set inst [patch_inst $number $name]
    $inst setDoNotTouch 0
    incr used
    puts "metal eco: $name ([[$inst getMaster] getName]) taken into use"
}

# Create the new nets
foreach statement $statements {
    lassign $statement number kind name
    if {$kind ne "net"} continue
    if {[$block findNet $name] ne "NULL"} { patch_error $number "net $name exists already" }
    odb::dbNet_create $block $name
    dict set changed $name 1
}

# Rewire in the order of the patch
set moved 0
foreach statement $statements {
    lassign $statement number kind inst_name pin net_name
    switch -- $kind {
        connect {
            set iterm [patch_pin $number $inst_name $pin]
            move_pin $iterm [patch_net $number $net_name]
            incr moved
        }
        disconnect {
            set iterm [patch_pin $number $inst_name $pin]
            if {[$iterm getNet] eq "NULL"} { patch_error $number "$inst_name/$pin is on no net" }
            move_pin $iterm NULL
            incr moved
        }
    }
}
puts "metal eco: $used spares used, $moved pins moved, [dict size $changed] nets changed"

# Check the drivers of the changed nets
# Every changed net keeps exactly one driver, or none if it has lost all its pins.
set problems 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        puts "metal eco: net $name has no pins left"
        continue
    }
    if {$drivers != 1} {
        puts "metal eco: net $name has $drivers drivers and $loads loads"
        incr problems
        continue
    }
    puts "metal eco: changed net $name, $loads loads"
}
if {$problems} { error "metal eco: $problems changed nets are not driven exactly once" }

# Take the wires off the changed nets
set unwired 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "metal eco: wiring taken off $unwired of the changed nets"

# Write the patched layout, the changed nets and what stays dont_touch
write_def $out_dir/patched.def
set net_file [open $out_dir/changed_nets.txt w]
puts $net_file [join [lsort [dict keys $changed]] \n]
close $net_file
set touch_file [open $out_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $touch_file "inst\t[$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $touch_file "net\t[$net getName]" }
}
close $touch_file
