# Stage checks
# Stop the stage on an unconstrained endpoint, a timing loop, a register without a clock or a supply pin
# that is left off its net.
set problems {}

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend problems "check_setup"
}

# Take the unused spare flip-flops out of the clock check
# Their clock pins are tied low on purpose, and the timer lists a tied clock pin as unclocked. Every other
# line of the report, and any pin that it cannot find, is a problem.
with_output_to_variable clock_report { check_setup -verbose -no_clock }
set tied 0
set unclocked {}
foreach line [split $clock_report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $name]} continue
    set pin [get_pins -quiet $name]
    set driver [expr {$pin eq "" ? "" : [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]}]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr tied
        continue
    }
    lappend unclocked $name
}
puts "checks: $tied register clock pins tied by a tie cell left out of the clock check"
if {[llength $unclocked]} {
    puts $clock_report
    lappend problems "[llength $unclocked] register clock pins without a clock"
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
