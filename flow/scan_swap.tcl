# Scan flop swap
# The kit's positive-edge flops have QN only, as their scan twins do, so each DFFHQNxN is replaced by an
# SDFHxN of the same name. swapMaster refuses masters with more pins. The scan enable joins every new flop now; the scan inputs are stitched after placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Drive the test enable of the inferred clock gates from scan_en
# Synthesis ties SE low on the gates it infers, which would hold their registers' clocks off in shift.
# The RTL's own gates, named u_icg, keep the enable that the RTL gives them.
set rtl_gates 0
set inferred_gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    if {[string match *u_icg [$inst getName]]} {
        incr rtl_gates
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL"} {
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied && [$net getSigType] ne "GROUND"} continue
        $enable disconnect
    }
    $enable connect $scan_enable
    incr inferred_gates
}

# Check every gate's test enable
# The clock head's twelve gates take theirs from the RTL (the divider gates on test_mode). Every other gate,
# inferred or a storage gate of the RTL, must open on scan_en.
set head_gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_gen.*u_icg [$inst getName]]} {
        incr head_gates
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne $scan_enable} {
        error "scan swap: clock gate [$inst getName] has SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
}
if {$head_gates != 12} {
    error "scan swap: $head_gates clock gates in the clock head, 12 expected"
}
puts "scan swap: $inferred_gates inferred clock gates on scan_en, $rtl_gates of the RTL kept, 12 of them in the clock head"

# Any other flop is left without scan, so stop on one
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops"
