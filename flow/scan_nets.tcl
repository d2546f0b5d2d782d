# Scan net helpers

# Remove the buffers, inverters and ties left driving a net that nothing reads any more, and return their count
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
        incr removed
    }
    return $removed
}
