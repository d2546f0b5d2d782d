# Floorplan
set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/settings.tcl
source $flow_dir/kit.tcl
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }

read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist, each flip-flop at the size of its scan twin
# The swap to scan flip-flops comes after sizing and adds about 7 points of utilization, so the core is
# sized for the scan netlist that placement starts from.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Fit the core inside the fixed die, snapped to sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
lassign $die_size die_width die_height
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the macro rows
# Each macro is preceded by its pin channel on the west, and the row ends at the core's east edge.
# Path 1 is the mirror image of path 0 about the core's horizontal center line.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
foreach path {0 1} {
    set row {}
    set row_width 0.0
    foreach entry $macro_row {
        lassign $entry master_name pattern
        set name [format $pattern $path]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
            error "floorplan: no $master_name named $name"
        }
        lappend row $inst
        set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set channel [expr {($core_right - $core_left - $macro_row_start - $row_width) / [llength $row]}]
    if {$channel < $macro_channel} {
        set channel $macro_channel
    }

    # Work from the east edge, rounding each edge down to a site so that no channel shrinks
    set right $core_right
    foreach inst [lreverse $row] {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set left [expr {floor(($right - $width - $core_left) / $site_width + 1e-6) * $site_width + $core_left}]
        if {$path == 0} {
            set orient R0
            set bottom [expr {$core_top - $height}]
        } else {
            set orient MX
            set bottom $core_bottom
        }
        # Snap the M4 pins onto tracks: down for the top row, up for the bottom one
        set master [$inst getMaster]
        set pin_y ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} { set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]; break }
            }
            if {$pin_y ne ""} break
        }
        set origin_y [expr {round($bottom * $dbu)}]
        set height_dbu [$master getHeight]
        set design_pin_y [expr {$orient eq "R0" ? $origin_y + $pin_y : $origin_y + $height_dbu - $pin_y}]
        set shift [expr {(12 - $design_pin_y) % 48}]
        if {$path == 0 && $shift > 0} { set shift [expr {$shift - 48}] }
        set origin_y [expr {$origin_y + $shift}]
        set bottom [expr {double($origin_y) / $dbu}]
        $inst setOrient $orient
        $inst setLocation [expr {round($left * $dbu)}] $origin_y
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %s %s at %.3f %.3f, channel %.2f um" [$inst getName] $orient $left $bottom $channel]
        set right [expr {$left - $channel}]
    }
}

# Place every signal pin where release 1.2 has it
# The outline file holds each pin's DEF statement. The pin's shape is centred on its placement, so the
# placement is the location that place_pin takes.
set outline [open $flow_dir/$pin_outline]
set placed_pins 0
while {[gets $outline line] >= 0} {
    if {![string match "pin *" $line] || [string match "* + USE POWER*" $line] || [string match "* + USE GROUND*" $line]} continue
    if {![regexp {^pin (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
        $line -> name layer x1 y1 x2 y2 status x y]} {
        error "floorplan: unparsed pin line in $pin_outline: $line"
    }
    if {$x1 != -$x2 || $y1 != -$y2} { error "floorplan: pin $name is not centred on its placement" }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    foreach bpin [[$block findBTerm $name] getBPins] {
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    incr placed_pins
}
close $outline
set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "floorplan: pins without a place in $pin_outline: $unplaced" }
puts "floorplan: $placed_pins pins placed as in $pin_outline"

# Insert taps, with the macro halo kept free of rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap the flops for their scan twins
source $flow_dir/scan_swap.tcl

# Read the constraints on the scan netlist
read_sdc $::env(SDC)
source $flow_dir/rc.tcl

# Build the power grid
source $flow_dir/pdn.tcl

# Report and save
report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
