set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# METAL-ONLY ECO ON THE ROUTED TOP
# The patch from metal_patch.py is built from spare cells that the base placed and tied. Each patch cell
# takes the nearest free spare of its master, the spares' inputs leave their tie nets, and only the nets
# whose pins change lose their wires and are routed again. No cell is added, removed, moved or resized.
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
    error "$::env(STAGE_INPUT) holds no global route"
}
set report [open $reports/5_3_metal.rpt w]
proc note {text} {
    puts $::report $text
    puts $text
}

# PARASITICS AND TIMING BEFORE
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
proc timing_line {label} {
    note [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
timing_line "before"

# SNAPSHOT
# Fill comes out for the route and goes back in the final stage, as in the base.
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# PATCH
set flops {}
set gates {}
set connections {}
set endpoints {}
set file [open $::env(METAL_PATCH)]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        flop { lappend flops [lindex $line 1] }
        gate { dict set gates [lindex $line 1] [lindex $line 2] }
        connect { lappend connections [lrange $line 1 end] }
        endpoint { lappend endpoints [lrange $line 1 end] }
        default { error "unknown patch line: $line" }
    }
}
close $file
note "patch: [llength $flops] flip-flops, [dict size $gates] gates, [llength $endpoints] endpoints moved"
foreach register $flops {
    dict set gates $register DFFHQNx1_ASAP7_75t_L
}

# SPARES
# A spare is free while its output is open. Its group and region come from its name.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Flattened names keep their brackets escaped in the database
proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# NET REFERENCES
# A source is a base pin's net, a port's net, a patch gate's output or a new register's output.
proc base_net {kind args} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port [lindex $args 0]"
        }
        return [$bterm getNet]
    }
    lassign $args name pin
    set inst [db_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name/$pin"
    }
    return [$iterm getNet]
}

proc getdef {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return {}
}

# PLACEMENT TARGETS
# Each patch cell aims at the mean place of the base pins that it joins, and a cell that joins only other
# patch cells at the mean of their aims.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set anchors {}
set neighbours {}
foreach connection $connections {
    set cell [lindex $connection 0]
    set source [lrange $connection 2 end]
    switch -- [lindex $source 0] {
        pin {
            dict lappend anchors $cell [location [db_inst [lindex $source 1]]]
        }
        port {
            set box [[lindex [[$block findBTerm [lindex $source 1]] getBPins] 0] getBBox]
            dict lappend anchors $cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        gate - flop {
            dict lappend neighbours $cell [lindex $source 1]
            dict lappend neighbours [lindex $source 1] $cell
        }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin kind source
    dict lappend anchors $source [location [db_inst $name]]
}
proc mean {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
proc find_aims {cells} {
    set aims {}
    foreach cell $cells {
        if {[dict exists $::anchors $cell]} {
            dict set aims $cell [mean [dict get $::anchors $cell]]
        }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach cell $cells {
            if {[dict exists $::anchors $cell] || ![dict exists $::neighbours $cell]} continue
            set points [lmap other [dict get $::neighbours $cell] {
                if {![dict exists $aims $other]} continue
                dict get $aims $other
            }]
            if {[llength $points]} {
                dict set aims $cell [mean $points]
            }
        }
    }
    return $aims
}

# ASSIGNMENT
# Nearest free spare of the cell's master to its aim. An inverter may take a NAND2 or NOR2 with both inputs
# on one net once the inverters run out.
set spare_of {}
set distances {}
set pin_map {}
set substituted 0
proc assign {cell master x y {prefix spare_*}} {
    global free spare_of distances pin_map substituted
    set best ""
    set best_distance 0
    set masters [list $master]
    if {[string match INVx1_* $master]} {
        lappend masters NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
    }
    foreach candidate $masters {
        foreach inst [getdef $free $candidate] {
            if {![string match $prefix [$inst getName]]} continue
            lassign [location $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set chosen $candidate
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        return ""
    }
    if {$chosen ne $master} {
        dict set pin_map $cell A {A B}
        incr substituted
    }
    dict set free $chosen [lsearch -all -inline -not -exact [dict get $free $chosen] $best]
    dict set spare_of $cell $best
    lappend distances [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return $best
}

# New registers take a spare flip-flop in the region of their unit, found by the same patterns that placed
# the spares, nearest to their aim. Their places then anchor the gates around them.
set register_regions {}
foreach {region patterns groups} $::env(SPARE_REGIONS) {
    foreach pattern [split $patterns ,] {
        lappend register_regions $pattern $region
    }
}
set flop_aims [find_aims [dict keys $gates]]
foreach register $flops {
    set region ""
    foreach {pattern name} $register_regions {
        if {[string match $pattern $register]} {
            set region $name
            break
        }
    }
    if {$region eq ""} {
        error "no spare region matches the new register $register"
    }
    set spares [lmap inst [getdef $free DFFHQNx1_ASAP7_75t_L] {
        if {![string match spare_${region}_* [$inst getName]]} continue
        set inst
    }]
    if {![llength $spares]} {
        error "no free spare flip-flop in region $region for $register"
    }
    if {[dict exists $flop_aims $register]} {
        lassign [dict get $flop_aims $register] x y
    } else {
        lassign [mean [lmap inst $spares {location $inst}]] x y
    }
    if {[assign $register DFFHQNx1_ASAP7_75t_L $x $y spare_${region}_*] eq ""} {
        error "no free spare flip-flop in region $region for $register"
    }
}
dict for {cell others} $neighbours {
    foreach other $others {
        if {[dict exists $spare_of $other]} {
            dict lappend anchors $cell [location [dict get $spare_of $other]]
        }
    }
}

# Gates with the most fixed pins choose first
set logic [lmap cell [dict keys $gates] {if {$cell in $flops} continue; set cell}]
set aims [find_aims $logic]
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [getdef $::anchors $a]] - [llength [getdef $::anchors $b]]}
}}} $logic]
foreach cell $order {
    if {![dict exists $aims $cell]} {
        error "patch cell $cell has no placement aim"
    }
    lassign [dict get $aims $cell] x y
    if {[assign $cell [dict get $gates $cell] $x $y] eq ""} {
        error "no free spare [dict get $gates $cell] left for patch cell $cell"
    }
}
note [format "assignment: %d spares, %.1f um from their aims on average, %.1f um at most, %d inverters on NAND2 or NOR2" \
    [dict size $spare_of] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
    $substituted]

# EDITS
# The global router follows every edit from here, so that the changed nets get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set dirty {}
proc touch {net} {
    dict set ::dirty [$net getName] $net
}

# Used spares leave dont_touch, and so do their tie nets while their pins come off.
set ties {}
dict for {cell inst} $spare_of {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
            dict set ties [$net getName] $net
            $net setDoNotTouch 0
        }
    }
}

# Outputs first, so that every source net exists when the inputs join it
set output_net {}
dict for {cell inst} $spare_of {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]} $cell _]]
            $iterm connect $net
            dict set output_net $cell $net
            touch $net
        }
    }
}
proc source_net {source} {
    switch -- [lindex $source 0] {
        pin { return [base_net pin {*}[lrange $source 1 end]] }
        port { return [base_net port [lindex $source 1]] }
        gate - flop { return [dict get $::output_net [lindex $source 1]] }
    }
    error "unknown source $source"
}
foreach connection $connections {
    set source [lrange $connection 2 end]
    lassign $connection cell pin
    set pins $pin
    if {[dict exists $pin_map $cell $pin]} {
        set pins [dict get $pin_map $cell $pin]
    }
    foreach spare_pin $pins {
        set iterm [[dict get $spare_of $cell] findITerm $spare_pin]
        if {$iterm eq "NULL"} {
            error "spare of $cell has no pin $spare_pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        set net [source_net $source]
        $iterm connect $net
        touch $net
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    set iterm [[db_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [source_net [lrange $endpoint 2 end]]
    $iterm connect $net
    touch $net
}

# Every input of a used spare must now be off its tie
dict for {cell inst} $spare_of {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] of patch cell $cell is still tied"
            }
        }
    }
}
dict for {name net} $ties {
    $net setDoNotTouch 1
}
dict for {cell inst} $spare_of {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# TIMING AT PLACEMENT
# Every net is estimated from placement here, since a SPEF read after the estimate replaces the new nets'
# estimates too.
estimate_parasitics -placement
timing_line "patch placed, nets estimated"
set patch_pins {}
dict for {cell net} $output_net {
    lappend patch_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
}
report_checks -path_delay max -through [concat {*}$patch_pins] -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $reports/5_3_metal_placed_setup.rpt
report_checks -path_delay min -through [concat {*}$patch_pins] -group_path_count 5 -digits 1 \
    > $reports/5_3_metal_placed_hold.rpt
# The spares are chosen on this timing, so a setup miss here stops the stage before any wire changes.
set placed_setup [sta::worst_slack -max]
if {$placed_setup < 0} {
    error "setup misses by [format %.1f [expr {-$placed_setup}]] ps with the patch placed, see 5_3_metal_placed_setup.rpt"
}

# WIRES
set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "wires: [dict size $dirty] nets touched, $destroyed of them had wires"
global_route -end_incremental
global_connect

# DETAILED ROUTE
# A pin that the router finds no access to stops it, on nets the ECO never touched. Those nets lose their
# wires too, and the route runs again.
for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/5_3_metal_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
        break
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $message -> name pin]} {
        error $message
    }
    set name [string map {\\ {}} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "router stopped on $name/$pin, which is not an instance: $message"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        touch $net
    }
    note "route stopped on $name/$pin without access, its nets are routed again"
}
set markers [detailed_route_num_drvs]
if {$markers != 0} {
    error "$markers routing violations remain after the ECO, see $reports/5_3_metal_drc.rpt"
}
if {[check_antennas -report_file $reports/5_3_metal_antennas.rpt] != 0} {
    error "antenna violations after the ECO"
}
if {![design_is_routed]} {
    error "some nets are left unrouted after the ECO"
}

# FROZEN BASE
# No cell may have moved, changed master or appeared.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        error "the ECO added $name"
    }
    if {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
        error "the ECO moved or changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $before_cells]} {
    error "the ECO removed cells"
}

# SPARES USED AND LEFT
set used {}
dict for {cell inst} $spare_of {
    regexp {^spare_(.+)_\d+_\d+$} [$inst getName] -> region
    dict incr used "$region [[$inst getMaster] getName]"
}
dict for {key count} [lsort -stride 2 $used] {
    puts $report "used  $key $count"
}
dict for {master insts} $free {
    puts $report "left  $master [llength $insts]"
}
dict for {cell inst} $spare_of {
    puts $report "cell  $cell [$inst getName] [[$inst getMaster] getName]"
}
dict for {name net} $dirty {
    puts $report "net   $name"
}
close $report

write_db $::env(STAGE_OUTPUT)
