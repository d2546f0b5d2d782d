# Driver of a register clock pin

# Return what drives the net of a register clock pin, and its name
# The kind is tie for a tie cell, which holds an unused spare flip-flop's clock, tree for a buffer or
# inverter, and other for anything else. The answer is kept for each net.
set clock_net_driver {}
proc clock_pin_driver {pin} {
    global clock_net_driver
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} { return [list other "no net"] }
    set name [get_full_name $net]
    if {![dict exists $clock_net_driver $name]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set instance [get_cells -of_objects $driver]
            set cell [get_lib_cells -of_objects $instance]
            set source "[get_full_name $instance] ([get_name $cell])"
            if {[regexp {^TIE(LO|HI)} [get_name $cell]]} {
                set kind tie
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind tree
            } else {
                set kind other
            }
        } else {
            set kind other
            set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
            set source [expr {[llength $ports] ? "the port [get_full_name [lindex $ports 0]]" : "no single cell"}]
        }
        dict set clock_net_driver $name [list $kind $source]
    }
    return [dict get $clock_net_driver $name]
}
