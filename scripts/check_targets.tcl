# TARGETS
set slvt_limit 28.0
set channel_limit 12.0
set aspect_low 1.8
set aspect_high 2.2
set partition_master tsu_port

set failures 0
proc report {ok what} {
    global failures
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    puts "FAIL  no database at $design"
    exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SLVT SHARE
# Of the logic cells, so taps, fill and decap cells don't dilute it on a final layout
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        TAPCELL* -
        FILLER* -
        DECAP* { }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$cells == 0} {
    puts "FAIL  no standard cells in $design"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
report [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit]

# UTILIZATION
# Reported, with and without the spare cells. Fill is left out, macros and taps count.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set spare 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare [expr {$spare + $area}]
    }
}
puts [format "note  utilization %.1f%% of the core, %.1f%% without the %.1f um2 of spare cells" \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $spare) / $core_area}] $spare]

# PARTITIONS IN A ROW
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] > 0} {
    report [expr {[llength $partitions] == 4}] "[llength $partitions] partitions, 4 expected"
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set names {}
    foreach inst $ordered {
        lappend names [$inst getName]
    }
    report [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}] "partitions west to east: $names"
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    report [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] [format "block %.1f x %.1f um, %.2f:1" \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
    set bottom [[lindex $ordered 0] getBBox]
    foreach inst $ordered {
        set box [$inst getBBox]
        report [expr {[$box yMin] == [$bottom yMin] && [$box yMin] - [$die yMin] <= 20 * $dbu}] \
            [format "%s on the south edge, %.1f um up" [$inst getName] [expr {([$box yMin] - [$die yMin]) / $dbu}]]
    }
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set west [[lindex $ordered [expr {$index - 1}]] getBBox]
        set east [[lindex $ordered $index] getBBox]
        set channel [expr {([$east xMin] - [$west xMax]) / $dbu}]
        report [expr {$channel >= 0 && $channel <= $channel_limit}] \
            [format "channel %d: %.2f um, at most %.0f um" $index $channel $channel_limit]
    }
}

if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all passed"
