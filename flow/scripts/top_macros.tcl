source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS BY MASTER
# The port number and the memory word come from the instance name, wherever the hierarchy puts them.
set partitions {}
set memories {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        tsu_port {
            if {![regexp {u_port(\d)} $name -> port]} {
                error "$name: tsu_port outside u_port0 to u_port3"
            }
            dict set partitions $port $inst
            incr count
        }
        fakeregfile_128x64 {
            if {![regexp {u_stats(\d).*u_mem_(a|b)} $name -> port word]} {
                error "$name: fakeregfile_128x64 outside the statistics units"
            }
            dict set memories $port$word $inst
            incr count
        }
    }
}
if {$count != 12 || [lsort [dict keys $partitions]] ne {0 1 2 3} ||
    [lsort [dict keys $memories]] ne {0a 0b 1a 1b 2a 2b 3a 3b}} {
    error "expected u_port0 to u_port3 and memories a and b in u_stats0 to u_stats3"
}

# Rounds up to a multiple of the step, in um.
proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# PARTITIONS
# Origins step by 0.432 um, a whole number of sites and of M5 tracks, so partition pins land on the
# top's tracks.
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set edge [snap $::env(TOP_MARGIN) 0.432]
set step [snap [expr {$partition_width + $::env(TOP_CHANNEL)}] 0.432]
set partition_y [snap $::env(TOP_MARGIN) 0.27]
dict for {port inst} $partitions {
    place_macro -macro_name [$inst getName] -location [list [expr {$edge + $port * $step}] $partition_y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# STATISTICS MEMORIES
# Each pair sits on its partition's west and east edges. The pins are on the LEF's west side, so word A
# is mirrored and the two face each other across the port's statistics logic.
# The memories' pins lie on M4 at whole M4 pitches from their origin, so the origin goes on a multiple of
# that pitch too. On the row grid alone, every pin missed its track and the router left seven of them open.
set memory_width [expr {[[[dict get $memories 0a] getMaster] getWidth] / double($dbu)}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set memory_y [snap [expr {$partition_y + $partition_height + 2 * $::env(MACRO_HALO)}] $track_pitch]
dict for {port inst} $partitions {
    set box [$inst getBBox]
    set west [snap [expr {[$box xMin] / double($dbu)}] 0.054]
    set east [expr {floor(([$box xMax] / double($dbu) - $memory_width) / 0.054) * 0.054}]
    place_macro -macro_name [[dict get $memories ${port}a] getName] -location [list $west $memory_y] \
        -orientation MY -exact
    place_macro -macro_name [[dict get $memories ${port}b] getName] -location [list $east $memory_y] \
        -orientation R0 -exact
    [dict get $memories ${port}a] setPlacementStatus FIRM
    [dict get $memories ${port}b] setPlacementStatus FIRM
}

# CHECKS
foreach inst [concat [dict values $partitions] [dict values $memories]] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    puts [format "%-28s %-20s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $::env(STAGE_OUTPUT)
