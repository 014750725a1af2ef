# SCAN ENABLE TREE
# repair_design alone built the 5,377 loads into ten levels of fanout and slew buffers. The loads are split
# here by recursive bisection into groups of at most MAX_FANOUT, each driven from its centre, level by
# level. Mode func times this tree from the scan_en port, so it is repaired like any other net afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(MAX_FANOUT)
set cell $::env(SCAN_EN_BUFFER)
if {$fanout < 2} {
    error "scan enable tree: MAX_FANOUT $fanout leaves nothing to group"
}

proc scan_en_split {items groups cap} {
    if {$groups == 1} {
        return [list $items]
    }
    set n [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
    # Near-equal shares, kept within what each side's groups can take
    set first_groups [expr {$groups / 2}]
    set first [expr {round(double($n) * $first_groups / $groups)}]
    set first [expr {min($first_groups * $cap, max($n - ($groups - $first_groups) * $cap, $first))}]
    return [concat [scan_en_split [lrange $sorted 0 [expr {$first - 1}]] $first_groups $cap] \
                   [scan_en_split [lrange $sorted $first end] [expr {$groups - $first_groups}] $cap]]
}

proc scan_en_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    error "scan enable tree: [$inst getName] drives no net"
}

# ROOT
set port_loads {}
foreach iterm [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan enable tree: $::env(SCAN_ENABLE_PORT) drives [llength $port_loads] pins, expected its port buffer"
}
set root_net [scan_en_output_net [[lindex $port_loads 0] getInst]]

# SINKS
# Every SE pin of a scan flop or clock gate must hang on the root net, so a tied or floating one stops here.
set sinks [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
set enable_pins 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL"} {
        incr enable_pins
    }
}
set others 0
foreach pin $sinks {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        incr others
    }
}
if {$others || [llength $sinks] != $enable_pins} {
    error "scan enable tree: $root_net drives [llength $sinks] pins, $others of them not SE, and the design\
        has $enable_pins SE pins"
}

# LEVELS
set level 0
set buffers 0
set loads $sinks
while {[llength $loads] > $fanout} {
    incr level
    set items {}
    foreach pin $loads {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
    }
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set index 0
    foreach group [scan_en_split $items $groups $fanout] {
        if {[llength $group] > $fanout} {
            error "scan enable tree: a group of [llength $group] at level $level"
        }
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        # insert_buffer appends a number to the names it is given.
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 2}] \
            -location [list $x $y] -buffer_name scan_en_tree_${level}_${index}_ \
            -net_name scan_en_tree_${level}_${index}_net_]
        set inst [$block findInst [get_full_name $buffer]]
        set moved [llength [get_pins -of_objects [get_nets [scan_en_output_net $inst]] -filter "direction == input"]]
        if {$moved != [llength $group]} {
            error "scan enable tree: [$inst getName] drives $moved pins, expected [llength $group]"
        }
        incr index
    }
    set before [llength $loads]
    set loads [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
    if {[llength $loads] != $index} {
        error "scan enable tree: level $level left [llength $loads] pins on $root_net, expected $index buffers"
    }
    puts "scan enable tree level $level: $before loads in $index groups"
    incr buffers $index
}

# CHECK
# Every SE pin is reached from the root through this tree's buffers alone.
set reached 0
set nets [list $root_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match scan_en_tree_* [$inst getName]]} {
            lappend nets [scan_en_output_net $inst]
        } elseif {[get_property $pin lib_pin_name] eq "SE"} {
            incr reached
        }
    }
}
if {$reached != $enable_pins} {
    error "scan enable tree reaches $reached of $enable_pins SE pins"
}
puts "scan enable tree: $buffers buffers in $level levels for $enable_pins SE pins"
