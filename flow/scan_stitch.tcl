# Scan stitch by location
# Each group's flops are ordered along a serpentine of vertical strips and cut into chains of equal
# length, so every chain covers one compact stretch of the die. SDFH has QN only, so each stage
# inverts; the chain file records the order and the inversions for a later trace.

# Find the root clock port of a flop, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Find the flop that drives a net, through buffers and inverters
proc source_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return NULL }
        set net [$input getNet]
    }
    return NULL
}

source $flow_dir/scan_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops into their groups
# Spare flops are left out: a tie cell drives their clock pins, and a metal change stitches a used one in.
set spare_name {^spare_([gcr]\d+)_([a-z]+)(\d+)$}
set groups {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp $spare_name [$inst getName]]} {
        incr spares
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan stitch: no clock port reaches [$inst getName]"
    }
    dict lappend groups $root $inst
}
puts "scan stitch: $spares spare flops left out"

# Mark synchronizer first stages: their data comes from a flop of the other group or from a port
set first_stages {}
foreach inst [concat {*}[dict values $groups]] {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
        dict set first_stages [$inst getName] 1
        continue
    }
    set source [source_flop $net]
    if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]
        && [clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

set test_mode [$block findNet test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tflop\tinverted\tfirst_stage"
set core [$block getCoreArea]
set strip [expr {round($scan_strip_width * $dbu)}]

foreach group $scan_groups {
    lassign $group clock count first_port
    if {![dict exists $groups $clock]} {
        error "scan stitch: no flops on $clock"
    }
    set flops [dict get $groups $clock]
    set total [llength $flops]
    set length [expr {($total + $count - 1) / $count}]
    # Stitch an overlong group anyway, so that the layout can be timed; the floorplan check fails it.
    if {$length > $scan_max_length} {
        puts "scan stitch: $total flops on $clock need chains of $length, over $scan_max_length"
    }

    # Order along the serpentine
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {($x - [$core xMin]) / $strip}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $x [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 4 }]

    # Cut into chains balanced within one flop
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size

        # Keep a synchronizer's first stage off the chain's end
        set last [lindex $members end]
        if {[dict exists $first_stages [$last getName]]} {
            set swap [lsearch -exact [lmap inst $members { dict exists $first_stages [$inst getName] }] 0]
            if {$swap < 0} { error "scan stitch: chain $chain holds only first stages" }
            set members [lreplace [lreplace $members $swap $swap $last] end end [lindex $members $swap]]
        }

        set port [expr {$first_port + $chain}]
        set previous [$block findNet "scan_in\[$port\]"]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$port"]
            [$block findBTerm "scan_in\[$port\]"] connect $previous
        }
        set position 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
                $output connect $previous
            }
            puts $chain_file "$port\t$clock\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]\t[dict exists $first_stages [$inst getName]]"
            incr position
        }

        # Drive scan_out from the chain's end, held low outside test mode
        # The RTL ties scan_out low, possibly several bits on one net, so each bit gets a net of its own.
        set out_term [$block findBTerm "scan_out\[$port\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            remove_unloaded $old_net
        }
        set out_net [odb::dbNet_create $block "scan_out_$port"]
        $out_term connect $out_net
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$port"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm Y] connect $out_net
        set box [$out_term getBBox]
        $gate setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$and_master getWidth])}] [$core yMin]
        $gate setPlacementStatus PLACED
        puts "scan stitch: chain $port on $clock, $size flops"
    }
}
close $chain_file

# Remove the tie cells that drove scan_out before and now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [regexp $spare_name [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}
