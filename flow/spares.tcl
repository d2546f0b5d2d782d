# Spare cell clusters

# Read the plan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file [open $::env(SPARE_PLAN)]
set clusters {}
while {[gets $plan_file line] >= 0} {
    if {[string match #* $line] || [string match cluster\t* $line]} continue
    lassign [split $line \t] cluster kind x y
    lappend clusters [list $cluster $x $y]
}
close $plan_file
if {![llength $clusters]} { error "spares: no clusters in $::env(SPARE_PLAN)" }

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set row_origin [lindex [$row getOrigin] 1]
set cluster_width [expr {round(2.7 * $dbu)}]
set core [$block getCoreArea]
set row_count [expr {([$core yMax] - $row_origin) / $row_height}]

# Create each cluster around its target, inputs tied and outputs open
# The cells are laid out in a block of rows about 2.7 um wide, so that legalization moves them little.
# The combinational spares, the ties and the tie nets are dont_touch. The spare flip-flops stay free,
# since a dont_touch flip-flop stops the tree builder, and each stage holds them only around its repairs.
set created 0
foreach entry $clusters {
    lassign $entry cluster x y
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    set high [odb::dbNet_create $block spare_${cluster}_hi]
    set cells {}
    foreach spec $spare_kinds {
        lassign $spec kind master_name count
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}${index}]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$kind in $spare_tied_high ? $high : $low}]
                } elseif {[$iterm isOutputSignal] && $kind eq "tielo"} {
                    $iterm connect $low
                } elseif {[$iterm isOutputSignal] && $kind eq "tiehi"} {
                    $iterm connect $high
                }
            }
            if {$kind ne "dff"} { $inst setDoNotTouch 1 }
            incr created
        }
    }
    set total 0
    foreach inst $cells { incr total [[$inst getMaster] getWidth] }
    set lines [expr {int(ceil(double($total) / $cluster_width))}]
    set left [expr {round($x * $dbu) - $cluster_width / 2}]
    set left [expr {min(max($left - $left % $site_width, [$core xMin]), [$core xMax] - $cluster_width)}]
    set line [expr {int(round((round($y * $dbu) - $row_origin) / double($row_height) - $lines / 2.0))}]
    set line [expr {min(max($line, 0), $row_count - $lines - 1)}]
    set cursor $left
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $cluster_width} {
            set cursor $left
            incr line
        }
        $inst setLocation $cursor [expr {$row_origin + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    foreach net [list $low $high] {
        $net setDoNotTouch 1
    }
}
puts "spares: $created cells in [llength $clusters] clusters"
