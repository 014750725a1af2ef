source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# GROUP
# One group is the same mix everywhere: SPARE_GROUP lists master and count.
set group {}
foreach {name count} $::env(SPARE_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend group $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: no tie master $::env(SPARE_TIE)"
}
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

# Cells of a group start in rows of this width around their point, which leaves the legalizer little to move.
set cluster_width [expr {3 * $dbu}]

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# REGIONS
# Each region is a set of units found by instance name. Its groups are spread along the longer side of
# the units' own cells, one group at the median of each equal share of those cells, so that the spares
# follow the logic they would serve.
set report [open $::env(REPORT_DIR)/3_2_spares.txt w]
set total_cells 0
set total_area 0.0
set spare_cells {}
foreach {region patterns groups} $::env(SPARE_REGIONS) {
    set points {}
    set ungated {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set hit 0
        foreach pattern [split $patterns ,] {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {!$hit || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend points $point
        set clock_pin [$inst findITerm CLK]
        if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] eq $clock_net} {
            lappend ungated $point
        }
    }
    if {[llength $points] < $groups} {
        error "spares: region $region ($patterns) has [llength $points] cells for $groups groups"
    }

    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set share [expr {double([llength $points]) / $groups}]

    for {set index 0} {$index < $groups} {incr index} {
        set slice [lrange $points [expr {int($index * $share)}] [expr {int(($index + 1) * $share) - 1}]]
        set x [median [lmap point $slice {lindex $point 0}]]
        set y [median [lmap point $slice {lindex $point 1}]]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $row_height)}]

        # Every input of the group is held low by the group's own tie cell.
        set prefix spare_${region}_$index
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]

        set serial 0
        foreach {master count} $group {
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${prefix}_[incr serial]]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    set iterm [$inst findITerm [$mterm getName]]
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
                lappend cells $inst
            }
        }

        # With SPARE_FLOPS_AT_LEAVES, the flip-flops sit beside the region's nearest flip-flop on the
        # ungated clock, so that the tree puts them on a leaf that is already there. Alone on a leaf of
        # their own at the top, they and the clock gates beside them broke the clock slew limit.
        set at_leaves 0
        if {[info exists ::env(SPARE_FLOPS_AT_LEAVES)] && $::env(SPARE_FLOPS_AT_LEAVES) && [llength $ungated]} {
            set at_leaves 1
            set nearest [lindex [lsort -integer -index 0 [lmap point $ungated {
                list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
            }]] 0]
            set flop_x [expr {min(max([lindex $nearest 1], [$core xMin]), [$core xMax] - $cluster_width)}]
            set flop_y [expr {min(max([lindex $nearest 2] + $row_height, [$core yMin]), [$core yMax] - $row_height)}]
        }
        set column 0
        set row 0
        set flop_column 0
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            if {$at_leaves && [[$inst getMaster] isSequential]} {
                $inst setLocation [expr {$flop_x + $flop_column}] $flop_y
                $inst setPlacementStatus PLACED
                incr flop_column $width
                incr total_cells
                set total_area [expr {$total_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
                continue
            }
            if {$column > 0 && $column + $width > $cluster_width} {
                set column 0
                incr row
            }
            $inst setLocation [expr {$x + $column}] [expr {$y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr column $width
            incr total_cells
            set total_area [expr {$total_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
        }
        $tie_net setDoNotTouch 1
        lappend spare_cells {*}$cells
        puts $report [format "%-20s %-28s %8.2f %8.2f" $prefix $patterns [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Supplies first, since global_connect passes over dont_touch cells. A spare flip-flop is left free of
# dont_touch, because the tree builder stops on one.
global_connect
foreach inst $spare_cells {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# SUMMARY
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set summary [format "spares: %d cells, %.1f um2, %.2f%% of the %.1f um2 of other standard cells" \
    $total_cells $total_area [expr {100.0 * $total_area / $logic_area}] $logic_area]
puts $report $summary
close $report
puts $summary

write_db $::env(STAGE_OUTPUT)
