set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# TIMING ECO ON THE ROUTED TOP
# The routed database is extracted and timed at both corners as the final stage and sign-off time it.
# Hold and setup are then repaired with small margins, only new and resized cells are legalized, and only
# the nets whose pins changed or moved lose their wires and are routed again. Every other cell and wire
# stays where detailed routing put it.
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
if {![grt::have_routes]} {
    error "$::env(STAGE_INPUT) holds no global route"
}

# PARASITICS
# From the routed database, extracted in a session of its own. As in the final stage, the SDC is read
# again with the extracted wires, then each corner reads the SPEF.
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set report [open $reports/5_2_eco.rpt w]
proc note {text} {
    puts $::report $text
    puts $text
}
note "before ECO: setup [format %.1f [sta::worst_slack -max]] ps at SS, hold [format %.1f [sta::worst_slack -min]] ps at FF"

# SNAPSHOT
# Each instance's master and origin, and each signal net's pins, before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set before_nets {}
foreach net [signal_nets] {
    dict set before_nets [$net getName] [net_pins $net]
}

# REPAIR
# The global router follows every edit from here, so that the changed nets get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
# Flat timing reads hold on paths out of the partitions up to 9 ps worse than the partitions' timing views
# do, so the flops that capture the partitions' outputs are repaired with ECO_PARTITION_HOLD_EXTRA ps more
# hold uncertainty than the SDC's 8.
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsu_port"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set seen {}
set capture_flops {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict set capture_flops [$inst getName] 1
        } elseif {![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set capture_clocks [lmap name [dict keys $capture_flops] {get_pins $name/CLK}]
note "flops capturing the partitions' outputs: [llength $capture_clocks] clock pins"
set_clock_uncertainty -hold [expr {8.0 + $::env(ECO_PARTITION_HOLD_EXTRA)}] $capture_clocks
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
unset_clock_uncertainty -hold $capture_clocks
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
note "after repair, with the old wires and new ones estimated: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps"
# Hold on the partitions' outputs is repaired here alone, so a miss left by the repair stops the stage.
if {[sta::worst_slack -min] < 0} {
    error "hold still fails by [format %.1f [expr {-[sta::worst_slack -min]}]] ps after the ECO's repair"
}

# CHANGED INSTANCES
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed 0
dict for {name cell} $before_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
note "repair: [llength $added] cells added, [llength $resized] resized, $removed removed"

# LEGALIZATION
# Unchanged cells are locked, so only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && $name ni $added && $name ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getOrigin]} {
        lappend moved $name
    }
}
set strays [lmap name $moved {if {$name in $added || $name in $resized} continue; set name}]
if {[llength $strays]} {
    error "legalization moved [llength $strays] unchanged cells, such as [lindex $strays 0]"
}
set touched [lsort -unique [concat $added $resized]]
note "legalization: [llength $moved] cells moved, each of them added or resized"
note "changed: [llength $touched] of [llength [$block getInsts]] instances\
    ([format %.2f [expr {100.0 * [llength $touched] / [llength [$block getInsts]]}]]%)"

# WIRES
# A net loses its wires when its pins changed or a cell on it moved or changed master.
set dirty {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
# The resizer already takes the wires off the nets that it edits.
set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "wires: [dict size $dirty] nets changed, [expr {[dict size $dirty] - $destroyed}] of them unrouted by the repair"
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers != 0} {
    error "$markers routing violations remain after the ECO, see $reports/5_2_eco_drc.rpt"
}
if {[check_antennas -report_file $reports/5_2_eco_antennas.rpt] != 0} {
    error "antenna violations after the ECO"
}
if {![design_is_routed]} {
    error "some nets are left unrouted after the ECO"
}
check_placement -verbose

# CHANGE LIST
foreach name $added {
    puts $report "added    $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
    puts $report "resized  $name [lindex [dict get $before_cells $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
close $report

write_db $::env(STAGE_OUTPUT)
