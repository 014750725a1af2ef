# RULES
# Class, origin, the net type on the cell's inputs (clock, signal or any), master pattern and instance
# name pattern. A cell must match exactly one rule. Macros are matched as block:<master>, and
# combinational stands for the kit's combinational families less buffers. The net type puts the tree
# builder's wire repair buffers (named wire<n>, as design repair names its own) in the clock tree, and
# fails a hold or repair buffer found on a clock net.
set combinational {^(A2O1A1I|A2O1A1O1I|AND[2-5]|AOI?[0-9]+|FA|HA|INV|MAJI?|NAND[2-5]|NOR[2-5]|O2A1O1I|OAI?[0-9]+|OR[2-5]|XNOR2|XOR2)x}
set rules {
    logic       "synthesis logic"             any     combinational         {^_[0-9]+_$}
    logic       "synthesis buffers"           signal  {^BUF}                {^_[0-9]+_$}
    flops       "flops"                       any     {^DFF}                {^(?!spare_)}
    scan        "scan flops"                  any     {^SDF}                {.}
    gates       "clock gates"                 any     {^ICG}                {.}
    clock       "tree builder"                clock   {^(BUF|INV|CKINV)}    {^(clkbuf_[0-9]|clkbuf_leaf_|clkload|delaybuf_)}
    clock       "tree builder, wire repair"   clock   {^BUF}                {^wire[0-9]+$}
    clock       "flow clock buffers"          clock   {^BUF}                {^(clkbuf_(regs|memory|partitions|u_port)|clkskew|clkdelay_)|_clock_buffer[0-9]*$}
    hold_delay  "hold repair, delay cells"    signal  {^HB}                 {^hold[0-9]+$}
    hold_buffer "hold repair, buffers"        signal  {^BUF}                {^hold[0-9]+$}
    repair      "port buffers"                signal  {^BUF}                {^(input|output)([0-9]+|_.+)$}
    repair      "scan enable tree"            signal  {^BUF}                {^scan_en_tree_[0-9]+_[0-9]+_[0-9]+$}
    repair      "design repair, fanout"       signal  {^BUF}                {^fanout[0-9]+$}
    repair      "design repair, slew"         signal  {^BUF}                {^load_slew[0-9]+$}
    repair      "design repair, capacitance"  signal  {^BUF}                {^max_cap[0-9]+$}
    repair      "design repair, wire length"  signal  {^BUF}                {^(wire|max_length)[0-9]+$}
    repair      "design repair, placement"    signal  {^BUF}                {^place[0-9]+$}
    repair      "setup repair, buffers"       signal  {^BUF}                {^(rebuffer|split)[0-9]*$}
    repair      "setup repair, cloned gates"  signal  combinational         {^clone[0-9]+$}
    tie         "tie cells"                   any     {^TIE}                {^(?!spare_)}
    spare       "spare cells, free"           any     {.}                   {^spare_}
    tap         "taps and end caps"           any     {^TAPCELL}            {.}
    fill        "fill and decap"              any     {^(FILLER|DECAP)}     {.}
    macros      "macros"                      any     {^block:}             {.}
}
set classes {
    logic       "logic"
    flops       "flops"
    scan        "scan flops"
    gates       "clock gates"
    clock       "clock tree"
    hold_delay  "hold delay cells"
    hold_buffer "hold buffers"
    repair      "other repair cells"
    tie         "tie cells"
    spare       "spare cells"
    tap         "tap cells"
    fill        "fill and decap"
    macros      "macros"
}

# DATABASE
if {![info exists ::env(CELLS_ODB)]} {
    puts stderr "cell_classes: CELLS_ODB is not set"
    exit 1
}
set odb $::env(CELLS_ODB)
if {![file readable $odb]} {
    puts stderr "cell_classes: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts stderr "cell_classes: $odb holds no block"
    exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLASSIFY
set origins {}
set patterns {}
foreach {class origin net masters names} $rules {
    if {$masters eq "combinational"} {
        set masters $combinational
    }
    lappend patterns $class $origin $net $masters $names
    dict set origins $origin [list $class 0 0.0]
}
dict set origins "spare cells, used" [list spare 0 0.0]
set totals {}
foreach {class label} $classes {
    dict set totals $class [list 0 0.0]
}
set unknown {}
set doubles {}
set all 0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set master_name block:$master_name
    }
    set name [$inst getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr all
    set all_area [expr {$all_area + $area}]

    set input_net signal
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set input_net clock
        }
    }

    set matches {}
    foreach {class origin net masters names} $patterns {
        if {$net ne "any" && $net ne $input_net} continue
        if {[regexp -- $masters $master_name] && [regexp -- $names $name]} {
            lappend matches $origin
        }
    }
    if {[llength $matches] == 0} {
        lappend unknown "$name ($master_name, $input_net net)"
        continue
    }
    if {[llength $matches] > 1} {
        lappend doubles "$name ($master_name): [join $matches {, }]"
        continue
    }
    set origin [lindex $matches 0]

    # A spare that drives a net is in use, its tie cell aside
    if {$origin eq "spare cells, free" && ![string match TIE* $master_name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set origin "spare cells, used"
            }
        }
    }
    lassign [dict get $origins $origin] class count sum
    dict set origins $origin [list $class [incr count] [expr {$sum + $area}]]
    if {![dict exists $totals $class]} {
        dict set totals $class [list 0 0.0]
    }
    lassign [dict get $totals $class] count sum
    dict set totals $class [list [incr count] [expr {$sum + $area}]]
}

if {[llength $unknown] || [llength $doubles]} {
    foreach line [lrange $unknown 0 19] {
        puts stderr "cell_classes: no rule for $line"
    }
    foreach line [lrange $doubles 0 19] {
        puts stderr "cell_classes: more than one rule for $line"
    }
    puts stderr "cell_classes: [llength $unknown] cells without a class and [llength $doubles] with two or more\
        in $odb"
    exit 1
}

# CLASS TABLE
puts "[$block getName] from $odb"
puts [format "%-22s %8s %12s" class cells "area um2"]
set count_sum 0
set area_sum 0.0
foreach {class label} $classes {
    lassign [dict get $totals $class] count area
    puts [format "%-22s %8d %12.1f" $label $count $area]
    incr count_sum $count
    set area_sum [expr {$area_sum + $area}]
}
puts [format "%-22s %8d %12.1f" total $all $all_area]
set placed [expr {$all - [lindex [dict get $totals tap] 0] - [lindex [dict get $totals fill] 0] \
    - [lindex [dict get $totals macros] 0]}]
puts "$placed cells less taps, fill and macros"
puts ""

# ORIGIN TABLE
puts [format "%-32s %-12s %8s %12s" origin class cells "area um2"]
dict for {origin entry} $origins {
    lassign $entry class count area
    puts [format "%-32s %-12s %8d %12.1f" $origin $class $count $area]
}
puts ""

# SUMS
# The table's classes against the instance count, so a cell counted twice, or under a class that the
# table leaves out, shows here.
if {$count_sum != $all || abs($area_sum - $all_area) > 1e-3 * max(1.0, $all_area)} {
    puts stderr "cell_classes: classes add up to $count_sum cells and [format %.1f $area_sum] um2, the block\
        has $all and [format %.1f $all_area] um2"
    exit 1
}
puts "classes add up to the block's $all cells and [format %.1f $all_area] um2"
