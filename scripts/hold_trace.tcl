# openroad writes the stderr channel to stdout, so messages go to the process's own stderr.
set errors [open /dev/stderr w]
fconfigure $errors -buffering line
proc fail {message} {
    puts $::errors "hold_trace: $message"
    exit 1
}

# INPUTS
# TRACE_SPEF must be set, and is empty for a stage ahead of extraction. The checks come ahead of the
# load, which would take half a minute to stop on a missing file.
foreach name {STAGE_INPUT TRACE_SPEF TRACE_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(STAGE_INPUT)]} {
    fail "no database at '$::env(STAGE_INPUT)'"
}
set spef $::env(TRACE_SPEF)
if {$spef ne "" && ![file readable $spef]} {
    fail "no SPEF at '$spef'"
}
set report_file $::env(TRACE_REPORT)
file delete $report_file
set started [clock seconds]

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# PARASITICS
# As in the final stage, the SDC is read again ahead of the SPEF. Estimates keep the SDC as loaded,
# so the worst hold slack equals that of the tree and global route reports. Reading it again after
# the estimate put the global route 0.25 ps below its report.
if {$spef ne ""} {
    read_sdc $::env(SDC_FILE)
    foreach corner $::env(CORNERS) {
        if {[catch {read_spef -corner $corner $spef} message]} {
            fail "$spef can't be read at $corner ($message)"
        }
    }
    set parasitics "[file tail $spef] at $::env(CORNERS)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# WORST HOLD SLACK
# Timing the design also sets the constants that the walk below reads.
set worst ""
foreach path_end [find_timing_paths -path_delay min -scenes fast] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq ""} {
    fail "no constrained hold path at FF"
}

# CELL KINDS
# By master name. The partition is a hard macro at the top, and the kit's memories are the only other
# blocks.
set block [ord::get_db_block]
set partition tsu_port
set level [expr {[$block getName] eq $partition ? "partition" : "top"}]
set memory_pins {
    addr_in  address
    raddr_in "read address"
    waddr_in "write address"
    wd_in    "write data"
    wdata_in "write data"
    wmask_in "write mask"
    we_in    "write enable"
    wen_in   "write enable"
    ren_in   "read enable"
    ce_in    "chip enable"
}

proc is_hold_cell {name} {
    regexp {^hold[0-9]+$} $name
}

proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        if {$name eq $::partition} {
            return partition
        }
        if {[regexp {^fake(ram|regfile)_} $name]} {
            return memory
        }
        return block
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        return flop
    }
    if {[regexp {^(ICG|DHL|DLL)} $name]} {
        return latch
    }
    if {[regexp {^BUF} $name] || [is_hold_cell [$inst getName]]} {
        return buffer
    }
    return logic
}

# ENDPOINTS BY STRUCTURE
# Forward from a net through hold cells, buffers and logic to flop, latch, macro and output port pins.
# Hold repair delays some of a driver's loads, which need not be flops, so a hold cell can sit ahead of
# logic. Only arcs that the timing keeps are followed, or the hold cell at rst_cap_n would reach every
# register through the reset bypass, which scan_mode = 0 turns off. Each net's endpoints are kept,
# because the cones reconverge, and so is whether they lie past logic.
set net_ends {}
set net_logic {}
proc arc_outputs {inst iterm} {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set outputs {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]
                || [$edge sim_timing_sense] eq "none"} {
            continue
        }
        dict set outputs [sta::sta_to_db_pin [$edge to_pin]] 1
    }
    $edges finish
    return [dict keys $outputs]
}

proc net_endpoints {net} {
    set key [$net getName]
    if {[dict exists $::net_ends $key]} {
        return [dict get $::net_ends $key]
    }
    dict set ::net_ends $key {}
    dict set ::net_logic $key 0
    set found {}
    set logic 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inst_kind [kind $inst]
        if {$inst_kind ni {buffer logic}} {
            dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        if {$inst_kind eq "logic"} {
            set logic 1
        }
        foreach output [arc_outputs $inst $iterm] {
            if {[$output getNet] eq "NULL"} continue
            foreach end [net_endpoints [$output getNet]] {
                dict set found $end 1
            }
            set logic [expr {$logic || [dict get $::net_logic [[$output getNet] getName]]}]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set found [$bterm getName] 1
        }
    }
    set found [dict keys $found]
    dict set ::net_ends $key $found
    dict set ::net_logic $key $logic
    return $found
}

# CLASSES
# An empty class stops the trace.
proc start_class {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[get_property $pin direction] eq "input" ? "input port" : ""}]
    }
    switch [kind [[sta::sta_to_db_pin $pin] getInst]] {
        flop { return "$::level flip-flop" }
        memory { return "memory output" }
        partition { return "partition instance" }
    }
    return ""
}

proc end_class {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[get_property $pin direction] eq "output" ? "output port" : ""}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set terminal [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    switch [kind [$iterm getInst]] {
        flop {
            switch $terminal {
                D { return "flip-flop D" }
                SI { return "flip-flop SI" }
                SE { return "flip-flop SE" }
            }
        }
        latch {
            if {[regexp {^ICG} $master] && $terminal eq "ENA"} {
                return "clock gate enable"
            }
        }
        memory {
            regsub {\[[0-9]+\]$} $terminal {} bus
            if {[dict exists $::memory_pins $bus]} {
                return "memory [dict get $::memory_pins $bus]"
            }
        }
        partition { return "partition instance input" }
    }
    return ""
}

# PATHS
# The worst FF hold path to or through a pin, or an empty string when none is constrained.
# find_timing_paths returns a path for each path group.
proc worst_path {option pin} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -scenes fast $option $pin] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# Launch clock arrival at FF from the register's clock pin that drives the path's first point.
# An input port has no such pin, and its own arrival (the reference register's clock plus a minimum
# input delay) stands for the launch.
proc launch_arrival {path_end} {
    set first [lindex [get_property $path_end points] 0]
    if {[[$first pin] is_top_level_port]} {
        return [get_property $first arrival]
    }
    set clock_pin ""
    set edges [[lindex [[$first pin] vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set clock_pin [$edge from_pin]
            set clock_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$clock_pin eq ""} {
        fail "no clock pin drives [get_full_name [$first pin]]"
    }
    set arrival ""
    set paths [[lindex [$clock_pin vertices] 0] path_iterator $clock_edge min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "fast" && ($arrival eq "" || [$path arrival] < $arrival)} {
            set arrival [$path arrival]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        fail "no clock arrives at [get_full_name $clock_pin] at FF"
    }
    return [sta::time_sta_ui $arrival]
}

# HOLD CELLS
set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell [$inst getName]]} {
        lappend hold_cells $inst
    }
}
set hold_count [llength $hold_cells]

set cell_rows {}
set served {}
set masters {}
set past_logic 0
set off_walk 0
set unserved {}
set unclassed {}
foreach inst $hold_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr masters $master
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    set ends {}
    set logic 0
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend ends {*}[net_endpoints $net]
            set logic [expr {$logic || [dict get $net_logic [$net getName]]}]
        }
    }
    set ends [lsort -unique $ends]
    if {[llength $ends] == 0} {
        lappend unserved "$name ($master)"
        continue
    }
    incr past_logic $logic
    foreach end $ends {
        dict lappend served $end $name
    }

    set output [sta::find_pin $name/[[[lindex $outputs 0] getMTerm] getName]]
    set path_end [worst_path -through $output]
    if {$path_end eq ""} {
        lappend unclassed "$name: no constrained hold path through it"
        continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [start_class $start]
    set to [end_class $end]
    if {$from eq "" || $to eq ""} {
        lappend unclassed "$name: no class for the [expr {$from eq "" ? "start" : "end"}] of its path from\
            [get_full_name $start] to [get_full_name $end]"
        continue
    }
    set end_name [get_full_name $end]
    if {![$end is_top_level_port]} {
        set end_iterm [sta::sta_to_db_pin $end]
        set end_name "[[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]"
    }
    if {$end_name ni $ends} {
        incr off_walk
    }
    lappend cell_rows [list $name $master $from [get_full_name $start] $to [get_full_name $end] \
        [get_property $path_end slack] [llength $ends]]
}

# ENDPOINTS BY TIMING
# Each served endpoint's worst FF hold path. Its slack without hold cells takes each hold cell's delay
# and the wire into it out of the path's own points, with no new timing.
set end_rows {}
foreach end [lsort [dict keys $served]] {
    set pin [sta::find_pin $end]
    if {$pin eq "NULL"} {
        lappend unclassed "$end: no such pin in the timing graph"
        continue
    }
    set path_end [worst_path -to $pin]
    if {$path_end eq ""} {
        lappend unclassed "[get_full_name $pin]: no constrained hold path"
        continue
    }
    set start [get_property $path_end startpoint]
    set from [start_class $start]
    set to [end_class $pin]
    if {$from eq "" || $to eq ""} {
        lappend unclassed "[get_full_name $pin]: no class for the [expr {$from eq "" ? "start" : "end"}] of\
            its path from [get_full_name $start]"
        continue
    }
    set slack [get_property $path_end slack]
    set capture [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
    set skew [expr {$capture - [launch_arrival $path_end]}]

    set points [get_property $path_end points]
    set removed 0.0
    set on_path 0
    for {set index 2} {$index < [llength $points]} {incr index} {
        set point_pin [[lindex $points $index] pin]
        if {[$point_pin is_top_level_port] || ![$point_pin is_driver]} continue
        if {![is_hold_cell [get_full_name [$point_pin instance]]]} continue
        set before [lindex $points [expr {$index - 2}]]
        set removed [expr {$removed + [get_property [lindex $points $index] arrival] \
            - [get_property $before arrival]}]
        incr on_path
    }
    lappend end_rows [list [get_full_name $pin] $from $to $slack $skew [expr {$slack - $removed}] \
        [llength [dict get $served $end]] $on_path [get_full_name $start]]
}

# CHECKS
foreach line [lrange $unserved 0 19] {
    puts $errors "hold_trace: no endpoint for $line"
}
foreach line [lrange $unclassed 0 19] {
    puts $errors "hold_trace: $line"
}
if {[llength $unserved] || [llength $unclassed]} {
    fail "[llength $unserved] hold cells without an endpoint, [llength $unclassed] paths without a class"
}

# GROUPS
# Hold cells go by their own worst path, endpoints by theirs.
set groups {}
proc group_add {key field value} {
    if {![dict exists $::groups $key]} {
        dict set ::groups $key {cells 0 ends 0 skew 0.0 fail 0 near 0}
    }
    dict set ::groups $key $field [expr {[dict get $::groups $key $field] + $value}]
}
foreach row $cell_rows {
    lassign $row name master from start to
    group_add [list $from $to] cells 1
}
foreach row $end_rows {
    lassign $row end from to slack skew without
    set key [list $from $to]
    group_add $key ends 1
    group_add $key skew $skew
    group_add $key fail [expr {$without < 0.0}]
    group_add $key near [expr {$without >= 0.0 && $without < 15.0}]
}
set grouped_cells 0
set grouped_ends 0
dict for {key group} $groups {
    incr grouped_cells [dict get $group cells]
    incr grouped_ends [dict get $group ends]
}
if {$grouped_cells != $hold_count} {
    fail "the groups hold $grouped_cells hold cells, the block $hold_count instances named hold<N>"
}
if {$grouped_ends != [dict size $served]} {
    fail "the groups hold $grouped_ends endpoints, the hold cells serve [dict size $served]"
}

# SUMMARY
set by_master {}
foreach master [lsort [dict keys $masters]] {
    lappend by_master "$master [dict get $masters $master]"
}

set summary {}
lappend summary "Hold cells of [$block getName] in [file tail $::env(STAGE_INPUT)], parasitics\
    $parasitics, timed at FF (scene fast)"
lappend summary [format "Worst hold slack at FF %.2f ps, %d hold cells in the groups against %d instances\
    named hold<N>" $worst $grouped_cells $hold_count]
lappend summary "Masters: [join $by_master {, }]"
lappend summary "[dict size $served] endpoints served. $past_logic hold cells reach some of theirs through\
    logic, the rest through hold cells and buffers alone."
lappend summary "$off_walk hold cells have a worst path that ends outside the endpoints they serve."
lappend summary ""
set row_format "%-20s %-26s %6s %9s %9s %8s %10s"
lappend summary [format $row_format Start End "Hold" "" "Mean" "Fail" "Pass by"]
lappend summary [format $row_format "" "" cells Endpoints "skew ps" without "0-15 ps"]
set ordered {}
dict for {key group} $groups {
    lappend ordered [list [dict get $group cells] [dict get $group ends] $key]
}
set fails 0
set nears 0
foreach item [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $ordered]] {
    set key [lindex $item 2]
    set group [dict get $groups $key]
    set ends [dict get $group ends]
    set skew [expr {$ends ? [format %.1f [expr {[dict get $group skew] / $ends}]] : "-"}]
    lappend summary [format $row_format {*}$key [dict get $group cells] $ends $skew [dict get $group fail] \
        [dict get $group near]]
    incr fails [dict get $group fail]
    incr nears [dict get $group near]
}
lappend summary [format $row_format Total "" $grouped_cells $grouped_ends "" $fails $nears]
foreach line $summary {
    puts $line
}

# REPORT
set report [open $report_file w]
foreach line $summary {
    puts $report $line
}
puts $report ""
puts $report "Hold cells are grouped by their worst FF hold path, and endpoints by their own."
puts $report "Skew is the capture clock's arrival less the launch clock's on the endpoint's path, before"
puts $report "pessimism removal. The slack without hold cells takes the delay of each hold cell on that path"
puts $report "and the wire into it out of the path, with no new timing."
puts $report ""

puts $report "Endpoints with the most hold cells (served, on the worst path)"
set end_format "%-52s %-26s %6s %7s %8s %8s  %s"
puts $report [format $end_format Endpoint Class Served "On path" "Slack" "Without" "Start"]
foreach row [lrange [lsort -integer -decreasing -index 6 [lsort -index 0 $end_rows]] 0 19] {
    lassign $row end from to slack skew without count on_path start
    puts $report [format $end_format $end $to $count $on_path [format %.2f $slack] [format %.2f $without] \
        $start]
}
puts $report ""

puts $report "Hold cells"
set cell_format "%-10s %-20s %-20s %-40s %-26s %-52s %8s %9s"
puts $report [format $cell_format Cell Master "Start class" Start "End class" End Slack Endpoints]
foreach row [lsort -dictionary -index 0 $cell_rows] {
    lassign $row name master from start to end slack count
    puts $report [format $cell_format $name $master $from $start $to $end [format %.2f $slack] $count]
}
close $report
puts "hold trace written to $report_file in [expr {[clock seconds] - $started}] s"
