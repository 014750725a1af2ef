set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRAPS
# Centre lines of each rail's straps on the bump layer, which run the height of the block
set layer $::env(BUMP_LAYER)
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDX] >= [$box getDY]} {
                error "bump layer $layer has a horizontal $net shape at [$box xMin] [$box yMin]"
            }
            dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength [dict get $straps $net]] == 0} {
        error "no $net straps on $layer"
    }
}

# BUMP ARRAY
# As many columns and rows as fit with every pad inside the die, centred on it. Rails alternate in both
# directions, so each bump's four neighbours belong to the other rail.
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set west [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set south [expr {($height - ($rows - 1) * $pitch) / 2.0}]

# SOURCE POINTS
# Each bump feeds its rail at several points along every strap of that rail under its pad, since one
# point a bump concentrates the current and overstates the drop.
set points $::env(BUMP_POINTS)
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$west + $column * $pitch}]
        set y [expr {$south + $row * $pitch}]
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x strap_south strap_north
            if {abs($strap_x - $x) > $pad / 2.0} continue
            for {set point 0} {$point < $points} {incr point} {
                set point_y [expr {$y - $pad / 2.0 + ($point + 0.5) * $pad / $points}]
                if {$point_y < $strap_south || $point_y > $strap_north} continue
                dict lappend sources $net [format {["%s", %.3f, %.3f]} $layer $strap_x $point_y]
                incr found
            }
        }
        if {$found == 0} {
            error "no $net strap under the bump at $x $y"
        }
        dict incr bumps $net
    }
}

# REPORT
# The [power] entries for sign-off, and a line per rail
set file [open $::env(REPORT_DIR)/6_final_bumps.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    puts $file "    [join [dict get $sources $net] ",\n    "]"
    puts $file "\]"
}
close $file
foreach net {VDD VSS} {
    puts [format "%s: %d bumps at a %.0f um pitch, %d source points on %s" $net [dict get $bumps $net] $pitch \
        [llength [dict get $sources $net]] $layer]
}
