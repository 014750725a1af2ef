set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# HOLD ON THE PATCH, WITH SPARE DELAY CELLS
# The patch's new paths are timed on the extracted wires of the metal-only ECO. Each endpoint short of
# ECO_HOLD_MARGIN at FF gets a chain of spare HB1 delay cells in front of its pin, taken nearest the pin,
# and only the nets whose pins change are routed again.
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN)
set report [open $reports/5_4_metal_hold.rpt w]
proc note {text} {
    puts $::report $text
    puts $text
}

read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
note [format "before: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [sta::worst_slack -max] [sta::worst_slack -min]]

# SHORT ENDPOINTS
# An HB1 gives about 12 ps at FF with a short wire, the figure that sizes each chain.
set delay_step 12.0
# Endpoints on the patch are held to the margin, the rest only to 0 ps, since the base met its own hold.
set patched {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                dict set patched [$load getId] 1
            }
        }
    }
}
set short {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {$iterm eq "NULL" || [string match *dbBTerm* $iterm]} {
        error "hold misses at a port or an unknown pin: [get_full_name [get_property $path_end endpoint]]"
    }
    if {$slack >= 0 && ![dict exists $patched [$iterm getId]]} continue
    dict set short $iterm [expr {int(ceil(($margin - $slack) / $delay_step))}]
}
note "hold: [dict size $short] endpoints to repair, under $margin ps on the patch or under 0 ps elsewhere"
if {[dict size $short] == 0} {
    close $report
    write_db $::env(STAGE_OUTPUT)
    exit
}

# FREE DELAY CELLS
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match HB1xp67_* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        lappend free $inst
    }
}
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# EDITS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set dirty {}
set used_cells 0
dict for {iterm count} $short {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    dict set dirty [$net getName] $net
    lassign [location $inst] x y
    for {set step 0} {$step < $count} {incr step} {
        set best ""
        foreach candidate $free {
            lassign [location $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare delay cell left for $pin_name"
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set input [$best findITerm A]
        set tie [$input getNet]
        $best setDoNotTouch 0
        $tie setDoNotTouch 0
        $input disconnect
        $tie setDoNotTouch 1
        dict set dirty [$tie getName] $tie
        $input connect $net
        set output [odb::dbNet_create $block eco_hold_[$best getName]]
        [$best findITerm Y] connect $output
        $best setDoNotTouch 1
        set net $output
        dict set dirty [$net getName] $net
        incr used_cells
        puts $report "delay $pin_name [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um"
    }
    $iterm disconnect
    $iterm connect $net
}
note "hold: $used_cells spare delay cells used, [llength $free] left"

# WIRES
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/5_4_metal_hold_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers != 0} {
    error "$markers routing violations remain after the hold repair, see $reports/5_4_metal_hold_drc.rpt"
}
if {[check_antennas -report_file $reports/5_4_metal_hold_antennas.rpt] != 0} {
    error "antenna violations after the hold repair"
}
if {![design_is_routed]} {
    error "some nets are left unrouted after the hold repair"
}
dict for {name net} $dirty {
    puts $report "net   $name"
}
close $report

write_db $::env(STAGE_OUTPUT)
