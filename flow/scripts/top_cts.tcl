source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_repair.tcl
source $::env(FLOW_SCRIPTS)/top_clock_arrivals.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts every macro on a tree of its own and balances it coarsely, which clocked the
# memories early and left the top's flops 180 ps apart. The memories' and partitions' clock pins leave
# the net for the build. The memories are hung on the register tree after it, and the partitions get a
# branch of their own.
lassign [clock_sinks] register_pins memory_pins partition_pins
if {[llength $memory_pins] != 16 || [llength $partition_pins] != 4} {
    error "expected 16 memory and 4 partition clock pins, found [llength $memory_pins] and\
        [llength $partition_pins]"
}
set memory_terms {}
foreach pin $memory_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend memory_terms [list $iterm [$iterm getNet]]
    $iterm disconnect
}
set partition_terms {}
foreach pin $partition_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend partition_terms [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# CLOCK TREES
# The builder's own cluster sizes left the flops 12 ps closer to their mean than the partition's 20 sinks
# in 30 um did, over a strip ten times as wide as it is tall.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
    -repair_clock_nets
detailed_placement

# GATED BRANCHES
# Clock gates and flops below a net, through clock buffers alone, as {gates flops}
proc clock_cone {net} {
    set gates 0
    set flops 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^ICG} $master]} {
                incr gates
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                incr flops
            } elseif {[regexp {^BUF} $master]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $gates $flops]
}

# Whether a register's clock comes through a clock gate
proc is_gated {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return 1
        }
        if {![regexp {^BUF} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Gated registers' mean arrival less the others', in ps at each corner
proc gated_offsets {gated ungated clock} {
    set offsets {}
    foreach corner $::env(CORNERS) {
        lappend offsets [expr {[mean_arrival $gated $clock $corner] - [mean_arrival $ungated $clock $corner]}]
    }
    return $offsets
}

# The builder puts a clock's gates on a tree of their own beside the register tree, and delays the
# register tree by a chain of buffers at the root to match. The two then share no more than the root,
# and the gated registers came out 30 ps early. The gates' tree is moved down that chain one buffer at a
# time, while that brings the gated registers' mean nearer the others', so it shares the chain as well.
set gated_pins {}
set ungated_pins {}
foreach pin $register_pins {
    if {[is_gated $pin]} {
        lappend gated_pins $pin
    } else {
        lappend ungated_pins $pin
    }
}
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set root [[$block findBTerm [get_name [lindex [get_property $clock_object sources] 0]]] getNet]
    set gate_roots {}
    set chain_starts {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [clock_cone [[[$iterm getInst] getFirstOutput] getNet]] gates flops
        if {$gates && !$flops} {
            lappend gate_roots $iterm
        } elseif {$flops && !$gates} {
            lappend chain_starts [$iterm getInst]
        }
    }
    if {[llength $gate_roots] != 1 || [llength $chain_starts] != 1} {
        puts "$clock: no separate gate and register branches at the root, left as built"
        continue
    }
    set gate_root [lindex $gate_roots 0]

    # Nets along the register branch, as long as each has a single buffer as its load
    set chain [list $root]
    set buffer [lindex $chain_starts 0]
    while {1} {
        set net [[$buffer getFirstOutput] getNet]
        lappend chain $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set buffer [[lindex $loads 0] getInst]
    }

    estimate_parasitics -placement
    set offsets [gated_offsets $gated_pins $ungated_pins $clock]
    puts "$clock gated registers against the others: [lmap value $offsets {format %+.1f $value}] ps at\
        $::env(CORNERS), [llength $chain] nets on the register branch"
    set step 0
    while {$step + 1 < [llength $chain]} {
        set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        if {$offset >= 0} break
        $gate_root disconnect
        $gate_root connect [lindex $chain [expr {$step + 1}]]
        estimate_parasitics -placement
        set moved [gated_offsets $gated_pins $ungated_pins $clock]
        if {abs([tcl::mathop::+ {*}$moved] / [llength $moved]) >= abs($offset)} {
            $gate_root disconnect
            $gate_root connect [lindex $chain $step]
            break
        }
        incr step
        set offsets $moved
    }
    puts "$clock gated registers against the others with the gates on net $step of the register branch:\
        [lmap value $offsets {format %+.1f $value}] ps at $::env(CORNERS)"
}
detailed_placement

# STRAY FLOPS
# Leaf nets below a root through clock buffers alone, that drive flops
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(DFF|SDF)} [$master getName]]} {
                incr flops
            } elseif {[regexp {^BUF} [$master getName]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Clustering leaves a few flops tens of um from their leaf buffer, 40 ps after its other sinks. Each flop
# of the ungated tree farther than CTS_STRAY_DISTANCE from its leaf buffer moves to the leaf net whose
# buffer is nearest.
set clock_roots {}
foreach pin $register_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net get1stBTerm] ne "NULL"} {
        dict set clock_roots [$net getName] $net
    }
}
set limit [expr {$::env(CTS_STRAY_DISTANCE) * $dbu}]
set moved 0
dict for {name root} $clock_roots {
    set leaves [register_leaves $root]
    foreach net $leaves {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {abs($pin_x - $x) + abs($pin_y - $y) <= $limit} continue
            set best $net
            set best_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            foreach other $leaves {
                lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
                set distance [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
}
puts "stray flops moved to a nearer leaf: $moved"

# LEAF BUFFERS
# Below the statistics units' clock gates the builder left leaf buffers up to 58 um from their flops, and
# routed at TT those leaves reached 68 ps of slew at the flops against sign-off's 60. Every leaf buffer,
# gated or not, farther than CTS_STRAY_DISTANCE from the centroid of its flops moves onto that centroid,
# so the long wire is the single-load one above it. The skew trim below then rebalances the leaves.
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr count
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    if {$count == 0} continue
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    lassign [$driver getAvgXY] found x y
    if {abs($center_x - $x) + abs($center_y - $y) <= $limit} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {round($inst_x + $center_x - $x)}] [expr {round($inst_y + $center_y - $y)}]
    incr leaf_moves
}
puts "leaf buffers moved onto their flops: $leaf_moves"
detailed_placement

# SKEW TRIM
# The builder leaves the flops at the ends of the strip up to 75 ps behind their clock's mean at SS. Each
# leaf net whose flops arrive more than CTS_SKEW_WINDOW before the latest leaf of their clock gets a clock
# buffer between its driver and its loads, in rounds, until every leaf is inside the window. Arrivals are
# taken on legal placements only, since legalizing the tree moved its buffers by up to 24 um.
set corner [lindex $::env(CORNERS) 0]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin $register_pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict for {clock corners} [rise_arrivals $pin] {
            dict lappend leaves [list $clock [$net getName]] [dict get $corners $corner]
        }
    }
    set latest {}
    dict for {key times} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set leaves $key $mean
        set clock [lindex $key 0]
        if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
            dict set latest $clock $mean
        }
    }
    set early {}
    dict for {key mean} $leaves {
        if {$mean < [dict get $latest [lindex $key 0]] - $::env(CTS_SKEW_WINDOW)} {
            lappend early [lindex $key 1]
        }
    }
    puts "skew trim round $round: [llength $early] of [dict size $leaves] leaf nets early"
    if {[llength $early] == 0} break
    foreach name $early {
        lassign [[[$block findNet $name] getFirstOutput] getAvgXY] found x y
        insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net [get_nets $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkskew
    }
    detailed_placement
}

# MEMORIES
# A buffer and its output net, placed in dbu, with its input on a given net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Flops that drive a memory's inputs through logic alone, by name
proc launching_flops {memory} {
    set flops {}
    set seen {}
    set nets {}
    foreach iterm [$memory getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict keys $flops]
}

# Each memory gets a leaf buffer of its own beside its clock pins, a root buffer for the 50 fF of the two
# pins, fed by a tap buffer that sits beside the driver of the tree net it takes. That net is the parent
# of the nearest register leaf or one of the five nets above it, the lowest that gives the memory's inputs
# the hold slack that repair asks (HOLD_MARGIN and the 20 ps added below), or else the one with the best
# hold slack, while every path into and out of the memory keeps MEMORY_SETUP_GUARD of setup slack. With
# its clock at the launching flops' depth, the memory's 50 ps hold time left 20 to 60 ps of hold repair on
# every write data bit. The tap keeps the long wire to the memory off the tree net: hung there directly
# over 150 um, the memories' buffers loaded the upper tree and took the registers' skew from 33 to 97 ps
# at SS. Each choice moves the others' slacks a little, so all are chosen twice. Leaves behind a clock
# gate are never reached from the root, so the memories stay on ungated clocks.
set memories {}
foreach entry $memory_terms {
    lassign $entry iterm root
    dict lappend memories [$iterm getInst] [list $iterm $root]
}
set register_by_name {}
foreach pin $register_pins {
    dict set register_by_name [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
set hangs {}
set count 0
dict for {memory entries} $memories {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [register_leaves $root] {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf below [$root getName] for [$memory getName]"
    }
    set launch {}
    foreach name [launching_flops $memory] {
        if {[dict exists $register_by_name $name]} {
            lappend launch [dict get $register_by_name $name]
        }
    }
    if {[llength $launch] == 0} {
        error "no flop drives [$memory getName]"
    }
    set twin [[$best getFirstOutput] getInst]
    set candidates [list [[$twin findITerm A] getNet]]
    while {[llength $candidates] < 6} {
        set driver [[lindex $candidates end] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[$net getFirstOutput] eq "NULL"} break
        lappend candidates $net
    }
    incr count
    lassign [[[lindex $candidates 0] getFirstOutput] getAvgXY] found x y
    set tap_net [clock_buffer clkbuf_memory_tap_$count [lindex $::env(CTS_BUFFERS) 0] $x $y [lindex $candidates 0]]
    set tap [[$tap_net getFirstOutput] getInst]
    set leaf [clock_buffer clkbuf_memory_$count $::env(CTS_ROOT_BUFFER) $pin_x $pin_y $tap_net]
    foreach entry $entries {
        [lindex $entry 0] connect $leaf
    }
    dict set hangs $memory [list [$tap findITerm A] [get_pins [$memory getName]/[[$iterm getMTerm] getName]] \
        $candidates $launch [$twin getName]]
}

# Worst hold slack at a memory's inputs and worst setup slack at any of its pins, in ps
proc memory_slacks {memory} {
    set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
    set inputs [lmap pin $inputs {if {[get_property $pin is_clock]} continue; set pin}]
    set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
    set setup [tcl::mathfunc::min {*}[lmap pin [concat $inputs $outputs] {get_property $pin slack_max}]]
    return [list $hold $setup]
}
for {set round 1} {$round <= 2} {incr round} {
    dict for {memory hang} $hangs {
        lassign $hang input pin candidates launch twin
        set choice ""
        foreach net $candidates {
            $input disconnect
            $input connect $net
            lassign [[$net getFirstOutput] getAvgXY] found x y
            [$input getInst] setLocation $x $y
            estimate_parasitics -placement
            lassign [memory_slacks $memory] hold setup
            set fits [expr {$setup >= $::env(MEMORY_SETUP_GUARD)}]
            if {$choice eq "" || ($fits && !$choice_fits) || ($fits == $choice_fits && \
                    ($fits ? $hold > $choice_hold : $setup > $choice_setup))} {
                set choice $net
                set choice_fits $fits
                set choice_hold $hold
                set choice_setup $setup
            }
            if {$fits && $hold >= $::env(HOLD_MARGIN) + 20.0} break
        }
        $input disconnect
        $input connect $choice
        lassign [[$choice getFirstOutput] getAvgXY] found x y
        [$input getInst] setLocation $x $y
        if {$round == 2} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set late {}
            dict for {clock corners} [rise_arrivals $pin] {
                foreach corner $::env(CORNERS) {
                    lappend late [expr {[dict get $corners $corner] - [mean_arrival $launch $clock $corner]}]
                }
            }
            puts [format "%s on level %d of %d above the leaf %s, %s ps from its %d launching flops at %s,\
                hold %+.1f ps, setup %+.1f ps" [$memory getName] [expr {[lsearch -exact $candidates $choice] + 1}] \
                [llength $candidates] $twin [join [lmap value $late {format %+.1f $value}] " "] [llength $launch] \
                $::env(CORNERS) $choice_hold $choice_setup]
        }
    }
}

# PARTITION BRANCH
# A root buffer under the clock pin drives a trunk along the top of the strip to a buffer midway between
# each pair of partitions. Each of those drives a leaf buffer just above each partition's pin, so all four
# see the same wire, and the pins a sharp edge.
set clock_net [lindex $partition_terms 0 1]
set port [$clock_net get1stBTerm]
if {$port eq "NULL"} {
    error "the partitions' clock net [$clock_net getName] comes from no port"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set row [[[ord::get_db] findMaster $::env(CTS_BUFFERS)] getHeight]
set trunk_y [expr {[[$block getCoreArea] yMax] - 2 * $row}]
set trunk [clock_buffer clkbuf_partitions $::env(CTS_ROOT_BUFFER) [$port_box xMin] $trunk_y $clock_net]

set pins {}
foreach entry $partition_terms {
    lassign $entry iterm net
    if {$net ne $clock_net} {
        error "the partitions' clock pins are on more than one net"
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y [[$iterm getInst] getName]]
}
set pins [lsort -integer -index 1 $pins]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
    set branch [clock_buffer clkbuf_partitions_$side $::env(CTS_ROOT_BUFFER) $x $trunk_y $trunk]
    foreach pin $pair {
        lassign $pin iterm x y name
        set leaf [clock_buffer clkbuf_$name $::env(CTS_BUFFERS) $x [expr {$y + 2 * $row}] $branch]
        $iterm connect $leaf
    }
}
global_connect
detailed_placement

# BALANCE
# The partitions' registers, at their pin arrival plus the insertion their views give, are to share the
# top registers' mean arrival. The views and the top's tree scale differently from SS to FF, so the
# offset balanced is the mean of the two corners'. Delay buffers go one at a time at the root of the
# early side, until what is left is under half the last buffer's delay.
set clock [get_name [lindex [get_property [lindex $partition_pins 0] clocks] 0]]
proc partition_offsets {} {
    global partition_pins register_pins clock
    set offsets {}
    foreach corner $::env(CORNERS) {
        set sum 0.0
        foreach pin $partition_pins {
            set sum [expr {$sum + [partition_arrival $pin $corner]}]
        }
        lappend offsets [expr {$sum / [llength $partition_pins] - [mean_arrival $register_pins $clock $corner]}]
    }
    return $offsets
}

estimate_parasitics -placement
set offsets [partition_offsets]
set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
puts "partitions against the top's registers before balancing: [lmap value $offsets {format %+.1f $value}] ps at $::env(CORNERS)"
if {$offset > 0} {
    set side top
    set sign 1
    set loads [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact $loads [get_pins clkbuf_partitions/A]]
} else {
    set side partitions
    set sign -1
    set loads [get_pins clkbuf_partitions/A]
}
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 2.0}]]
set step [expr {2.0 * $::env(CTS_BALANCE_TOLERANCE)}]
set count 0
while {$sign * $offset > $step / 2.0} {
    incr count
    if {$count > 40} {
        error "the $side branch still needs [format %.1f [expr {abs($offset)}]] ps after 40 delay buffers"
    }
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads -location $location \
        -buffer_name clkdelay_${side}_$count -net_name clknet_delay_${side}_$count
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    set loads [get_pins [$buffer getName]/A]
    estimate_parasitics -placement
    set previous $offset
    set offsets [partition_offsets]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set step [expr {$sign * ($previous - $offset)}]
    if {$step <= 0} {
        error "a delay buffer at the root of the $side branch added no delay"
    }
}
puts "partitions against the top's registers after $count delay buffers on the $side branch:\
    [lmap value $offsets {format %+.1f $value}] ps at $::env(CORNERS)"
detailed_placement

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
# The new links lengthen a few QN nets, so slew and load are repaired once more.
estimate_parasitics -placement
top_repair_design
detailed_placement

# PORT BUDGETS
# With the tree built, the SDC is read again, so every port delay counts from the registers' mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
# Hold into the memories is repaired with 20 ps more uncertainty at their clock pins than the SDC's 8.
# Their write paths lost 18 ps from global route to extraction, because their clocks end in long wires.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
set_clock_uncertainty -hold 28.0 $memory_pins
# Paths from the partitions' outputs took 313 hold cells here on estimated skew, and without them all of
# their endpoints met hold at sign-off (run hold-cells-1), so their repair waits for the routed ECO on
# extracted wires. The unset clears every hold exception through these pins, and the SDC sets none.
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == tsu_port"] -filter "direction == output"]
set_false_path -hold -through $partition_outputs
# Scan inputs are repaired to SCAN_HOLD_MARGIN only. Nearly every link now joins two flops of one leaf,
# whose skew hardly changes from estimates to extraction, and the routed ECO repairs what is left.
set scan_inputs [get_pins */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
unset_path_exceptions -hold -through $partition_outputs
unset_clock_uncertainty -hold $memory_pins
set_dont_use $delay_cells
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/4_cts_hold.rpt
report_worst_slack -max > $reports/4_cts_summary.rpt
report_tns -max >> $reports/4_cts_summary.rpt
report_worst_slack -min >> $reports/4_cts_summary.rpt
report_tns -min >> $reports/4_cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_summary.rpt
set cell_report_file $reports/4_cts_summary.rpt
source $::env(FLOW_SCRIPTS)/cell_report.tcl
puts [exec cat $reports/4_cts_summary.rpt]

set clock_report_file $reports/4_cts_clock.rpt
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl

set legal 1
source $::env(FLOW_SCRIPTS)/top_checks.tcl

write_db $::env(STAGE_OUTPUT)
