# Stage checks
# Stop the stage on an unconstrained endpoint, a timing loop, a register without a clock or a supply pin
# that is left off its net.
set problems {}

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend problems "check_setup"
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend problems "$unconnected supply pins unconnected"
}

foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend problems "grid $net: $message"
    }
}

if {[llength $problems]} {
    error "checks: [join $problems {, }]"
}
puts "checks: constraints, supplies and grid clean"
