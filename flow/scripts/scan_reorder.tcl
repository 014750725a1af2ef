# SCAN REORDER
# Sourced by the clock tree stage once the tree is final and before any timing repair. Each chain keeps
# its flops, its first and its last, and is stitched again leaf by leaf of the clock tree, so that
# nearly every link joins two flops on one leaf net and the few links between leaves seldom cross a
# clock gate. The chains were stitched by location at global placement, before any leaf existed, and a
# link between leaves then needed a hold cell for their skew.
set block [ord::get_db_block]
set scan_dbu [expr {double([$block getDbUnitsPerMicron])}]
# A link between leaves behind different clock gates carries more skew than one between two leaves of a
# branch, so it is taken only when it saves this many um.
set gate_penalty 15.0

# Chains as stitched, from the stitch stage's report
proc read_chains {file} {
    set chains {}
    set headers {}
    set current ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain ([0-9]+)\M} $line -> chain]} {
            set current $chain
            dict set headers $chain $line
            dict set chains $chain {}
        } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
            dict lappend chains $current $name
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "scan reorder: unparsed line in $file: $line"
        }
    }
    close $channel
    if {[dict size $chains] == 0} {
        error "scan reorder: no chains in $file"
    }
    return [list $chains $headers]
}

# The net on a pin, seen through buffers and hold cells back to the net that a flop or port drives
proc source_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The clock gate above a leaf net, or the empty string for an ungated leaf
proc leaf_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Manhattan distance between two flops' origins, in um
proc flop_distance {a b} {
    lassign [$a getOrigin] ax ay
    lassign [$b getOrigin] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::scan_dbu}]
}

proc nearest_flop {from candidates} {
    set best ""
    foreach inst $candidates {
        set distance [flop_distance $from $inst]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

lassign [read_chains $::env(REPORT_DIR)/3_scan_chains.rpt] chains headers
set report [open $::env(REPORT_DIR)/4_scan_chains.rpt w]
set idle_nets {}
dict for {chain names} $chains {
    # CURRENT LINKS
    set flops {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
            error "scan reorder: chain $chain lists $name, which is no scan flop here"
        }
        lappend flops $inst
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set si [[lindex $flops $index] findITerm SI]
        set qn [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
        if {[$si getNet] eq "NULL" || [source_net [$si getNet]] ne $qn} {
            error "scan reorder: chain $chain is not stitched as reported at [[lindex $flops $index] getName]"
        }
    }

    # LEAVES AND GATES
    set leaf_of {}
    set gate_of {}
    set leaf_places {}
    set index 0
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "scan reorder: [$inst getName] has no clock net"
        }
        set leaf [$leaf getName]
        set gate [leaf_gate [$block findNet $leaf]]
        dict set leaf_of $inst $leaf
        dict set gate_of $inst $gate
        dict lappend leaf_places $leaf $index
        incr index
    }

    # ORDER
    # The chain walks from leaf to leaf, each time to the unvisited leaf with the flop nearest the last one
    # stitched, a leaf behind another clock gate counting gate_penalty farther. Inside a leaf it goes to
    # the nearest flop each time. The last flop's leaf comes last, with the last flop at its end.
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set members {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend members [dict get $leaf_of $inst] $inst
    }
    set final_leaf [dict get $leaf_of $last]
    set leaf [dict get $leaf_of $first]
    set pending [expr {[dict exists $members $leaf] ? [dict get $members $leaf] : {}}]
    dict unset members $leaf
    set order [list $first]
    set current $first
    while {1} {
        while {[llength $pending]} {
            set nearest [nearest_flop $current $pending]
            lappend order $nearest
            set current $nearest
            set pending [lsearch -all -inline -not -exact $pending $nearest]
        }
        if {[dict size $members] == 0} break
        set choice ""
        dict for {candidate insts} $members {
            if {$candidate eq $final_leaf && [dict size $members] > 1} continue
            set nearest [nearest_flop $current $insts]
            set cost [flop_distance $current $nearest]
            if {[dict get $gate_of $nearest] ne [dict get $gate_of $current]} {
                set cost [expr {$cost + $gate_penalty}]
            }
            if {$choice eq "" || $cost < $choice_cost} {
                set choice $candidate
                set choice_cost $cost
            }
        }
        set pending [dict get $members $choice]
        dict unset members $choice
    }
    lappend order $last
    if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
        error "scan reorder: chain $chain came out with [llength $order] flops, not [llength $flops]"
    }

    # STITCH
    # Every SI but the first is taken off its net and joined to the previous flop's QN. A buffer that
    # design repair put on an old link may be left without loads, and is removed below.
    foreach inst [lrange $flops 1 end] {
        set si [$inst findITerm SI]
        dict set idle_nets [[$si getNet] getName] 1
        $si disconnect
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set qn [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        [[lindex $order $index] findITerm SI] connect $qn
    }

    # LINK COUNTS
    foreach list [list $flops $order] label {before after} {
        set leaf_links 0
        set gate_links 0
        set length 0.0
        set longest 0.0
        for {set index 1} {$index < [llength $list]} {incr index} {
            set previous [lindex $list [expr {$index - 1}]]
            set inst [lindex $list $index]
            set distance [flop_distance $previous $inst]
            set length [expr {$length + $distance}]
            set longest [expr {max($longest, $distance)}]
            if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
                incr leaf_links
            }
            if {[dict get $gate_of $previous] ne [dict get $gate_of $inst]} {
                incr gate_links
            }
        }
        dict set links $label [list $leaf_links $gate_links $length $longest]
    }
    lassign [dict get $links before] leaf_before gate_before length_before longest_before
    lassign [dict get $links after] leaf_after gate_after length_after longest_after
    set summary [format "chain %s: %d flops on %d leaves, links between leaves %d before and %d after,\
        between gate branches %d and %d, length %.0f and %.0f um, longest %.1f and %.1f um" $chain \
        [llength $order] [dict size $leaf_places] $leaf_before $leaf_after $gate_before $gate_after \
        $length_before $length_after $longest_before $longest_after]
    puts "scan reorder: $summary"

    puts $report [dict get $headers $chain]
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report

# IDLE BUFFERS
set removed 0
set nets [dict keys $idle_nets]
while {[llength $nets]} {
    set name [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend nets [$input getName]
    }
}
puts "scan reorder: $removed buffers left without loads removed"
