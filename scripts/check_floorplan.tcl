# TARGETS
set target_utilization 53.0
set utilization_band 4.0
set top_layer M6
set supply_pin_layer M6
set min_halo 2.0
set min_row_width 14.0
set scan_chains 4
set macro_master fakeram_256x64
set clock_offset_limit 1.0
set reset_offset_limit 0.5

set failures {}
set passes {}

# Records the line as passed or failed by the condition, an expression in the caller's scope.
proc judge {condition what} {
    global failures passes
    if {[uplevel 1 [list expr $condition]]} {
        lappend passes $what
    } else {
        lappend failures $what
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# Nets, pins and ports reached from a net through buffers and inverters, with the inverters passed.
proc reach {start} {
    set found_pins {}
    set found_ports {}
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found_ports [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inversions + ($kind eq "INV")}]]
                    }
                }
            } else {
                lappend found_pins [list $iterm $inversions]
            }
        }
    }
    return [list $found_pins $found_ports]
}

# SETTINGS
set config_file $::env(CHECK_CONFIG)
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
foreach name {CORE_UTILIZATION MAX_ROUTING_LAYER PIN_LAYER SCAN_CHAINS SCAN_EXCLUDE MACRO_HALO} {
    if {![dict exists $settings $name]} {
        error "$config_file sets no $name"
    }
}
judge {[dict get $settings CORE_UTILIZATION] == $target_utilization} \
    "setting: CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], target $target_utilization"
judge {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer} \
    "setting: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
judge {[dict get $settings SCAN_CHAINS] == $scan_chains} \
    "setting: SCAN_CHAINS is [dict get $settings SCAN_CHAINS], target $scan_chains"
judge {[dict get $settings MACRO_HALO] >= $min_halo} \
    "setting: MACRO_HALO is [dict get $settings MACRO_HALO] um, at least $min_halo"

# DESIGN
set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    error "no design at $design"
}
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pin_layer [$tech findLayer [dict get $settings PIN_LAYER]]
judge {$pin_layer ne "NULL" && [$pin_layer getRoutingLevel] <= $top_level} \
    "setting: PIN_LAYER is [dict get $settings PIN_LAYER], at most $top_layer"

# UTILIZATION
set area 0.0
set spare_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    }
    incr cells
}
if {$cells == 0} {
    error "$design holds no instance"
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $area / $core_area}]
judge {abs($utilization - $target_utilization) <= $utilization_band} \
    [format "utilization: %.1f %% of the core, target %.0f +- %.0f" $utilization $target_utilization $utilization_band]
puts [format "utilization without spare cells: %.1f %% (spares %.1f um2)" \
    [expr {100.0 * ($area - $spare_area) / $core_area}] $spare_area]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
judge {[llength $macros] == 2} "macros: [llength $macros] $macro_master, target 2"
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *hist_tx* $name]} {
        set side west
        set orient MY
        set flush [expr {[$box xMin] == [$core xMin]}]
    } elseif {[string match *hist_rx* $name]} {
        set side east
        set orient R0
        set flush [expr {[$box xMax] == [$core xMax]}]
    } else {
        judge 0 "macro: $name is neither history copy"
        continue
    }
    judge {[$inst getOrient] eq $orient} "macro: $name is [$inst getOrient], target $orient (pins toward the core)"
    judge $flush "macro: $name flush with the core's $side edge"
    judge {[$box yMax] <= $core_middle_y} "macro: $name in the southern half"
    judge {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "macro: $name is [$inst getPlacementStatus], fixed in place"
}

# KEEP-OUTS
# Global placement still overlaps blockages and rows, so cells are held to the halo only once every
# cell sits on a row.
set on_rows 1
set row_spans [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside 0
    if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        set on_rows 0
        break
    }
}
if {!$on_rows} {
    puts "NOTE: cells are not legalized yet, so cells in the halo are not judged"
}
set halo [expr {round($min_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keep [odb::Rect]
    $keep init [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area_box [$blockage getBBox]
        if {![$blockage isSoft] && [$area_box xMin] <= [$keep xMin] && [$area_box yMin] <= [$keep yMin] &&
            [$area_box xMax] >= [$keep xMax] && [$area_box yMax] >= [$keep yMax]} {
            set covered 1
        }
    }
    judge $covered "keep-out: hard blockage over [$inst getName] and $min_halo um around it"
    if {$on_rows} {
        set intruders 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
            if {[overlap [$other getBBox] $keep]} {
                incr intruders
            }
        }
        judge {$intruders == 0} "keep-out: $intruders cells inside the halo of [$inst getName]"
    }
    set rows_under 0
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] $keep]} {
            incr rows_under
        }
    }
    judge {$rows_under == 0} "keep-out: $rows_under rows inside the halo of [$inst getName]"
}
set short 0
foreach row [$block getRows] {
    if {[$row getBBox] ne "" && [[$row getBBox] dx] < $min_row_width * $dbu} {
        incr short
    }
}
judge {$short == 0} "rows: $short shorter than $min_row_width um"

# PINS
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (no shape)"
        continue
    }
    switch -regexp -- $name {
        {^(txreq_|txrsp_)} { set wanted "south west" }
        {^rx_} { set wanted "south east" }
        default { set wanted "north" }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$supply} {
                if {[$layer getName] ne $supply_pin_layer} {
                    lappend wrong_layer "$name on [$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend wrong_layer "$name on [$layer getName]"
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {[$shape yMax] == [$die yMax]} {
                set edge north
            } elseif {[$shape yMin] == [$die yMin]} {
                set edge [expr {$x < $middle_x ? "south west" : "south east"}]
            } elseif {[$shape xMin] == [$die xMin]} {
                set edge west
            } elseif {[$shape xMax] == [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            if {$edge ne $wanted} {
                lappend misplaced "$name ($edge, target $wanted)"
            }
            set position($name) $x
        }
    }
}
judge {[llength $misplaced] == 0} "pins: [llength $misplaced] off their edge [lrange $misplaced 0 3]"
judge {[llength $wrong_layer] == 0} "pins: [llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 3]"
judge {[info exists position(clk_cap)] &&
       abs([microns [expr {$position(clk_cap) - $middle_x}]]) <= $clock_offset_limit} \
    "pins: clk_cap within $clock_offset_limit um of the north edge's middle"
judge {[info exists position(clk_cap)] && [info exists position(rst_cap_n)] &&
       abs([microns [expr {$position(rst_cap_n) - $position(clk_cap)}]]) <= $reset_offset_limit} \
    "pins: rst_cap_n within $reset_offset_limit um of clk_cap"

# SUPPLY LAYERS
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # A via up to M7 would land on an M7 wire, which is counted, so vias are passed over.
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
judge {$above == 0} "routing: $above supply shapes above $top_layer"

# SCAN FLOPS
set excluded [dict get $settings SCAN_EXCLUDE]
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] isSequential]} {
            incr spare_flops
        }
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            incr plain_flops
        }
    }
}
judge {[llength $scan_flops] > 0} "scan: [llength $scan_flops] scan flops"
judge {$plain_flops == 0} "scan: $plain_flops flops outside the chains and not excluded"
puts "scan: $spare_flops spare flops, off the chains"

set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    judge 0 "scan: no scan_en net"
} else {
    set enabled [dict create]
    foreach found [lindex [reach [$enable getNet]] 0] {
        set iterm [lindex $found 0]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            dict set enabled [[$iterm getInst] getId] 1
        }
    }
    set unreached [llength [lmap flop $scan_flops {
        if {[dict exists $enabled [$flop getId]]} continue
        set flop
    }]]
    judge {$unreached == 0} "scan: $unreached scan flops without scan_en on SE"
}

# SCAN CHAINS
# Chains exist once some scan_in port reaches an SI pin. Before the stitch each SI loops to its own QN.
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [lindex [reach [$port getNet]] 0]]} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "NOTE: scan chains not stitched yet, chain checks skipped"
} else {
    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set end "scan_out\[$chain\]"
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            judge 0 "chain $chain: no scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set inversions 0
        set broken ""
        while {1} {
            lassign [reach $net] pins ports
            set scan_inputs {}
            foreach found $pins {
                if {[[[lindex $found 0] getMTerm] getName] eq "SI"} {
                    lappend scan_inputs $found
                }
            }
            if {[llength $scan_inputs] == 0} {
                set ends [lsearch -all -inline -exact -index 0 $ports $end]
                if {[llength $ends] != 1} {
                    set broken "ends after $length flops without reaching $end"
                } else {
                    incr inversions [lindex $ends 0 1]
                }
                break
            }
            if {[llength $scan_inputs] > 1} {
                set broken "forks into [llength $scan_inputs] SI pins after $length flops"
                break
            }
            lassign [lindex $scan_inputs 0] iterm passed
            set flop [$iterm getInst]
            if {[dict exists $on_chain [$flop getId]]} {
                set broken "meets [$flop getName] a second time"
                break
            }
            dict set on_chain [$flop getId] $chain
            incr length
            incr inversions [expr {$passed + 1}]
            set net [[$flop findITerm QN] getNet]
        }
        judge {$broken eq ""} "chain $chain: scan_in\[$chain\] to $end [expr {$broken eq "" ? "whole" : $broken}]"
        lappend lengths $length
        puts [format "chain %d: %d flops, %s" $chain $length \
            [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    }
    judge {[dict size $on_chain] == [llength $scan_flops]} \
        "chains: [dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        judge {$spread <= 1} "chains: lengths $lengths differ by $spread, at most 1"
    }
}

# VERDICT
foreach line $passes {
    puts "pass  $line"
}
foreach line $failures {
    puts "FAIL  $line"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: all [llength $passes] passed"
