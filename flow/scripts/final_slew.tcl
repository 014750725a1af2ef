set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stem [file rootname [file rootname $::env(STAGE_OUTPUT)]]

# PARASITICS
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
}

# Pins over the slew limit, from the checker's own report
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            error "unparsed slew report line: $line"
        }
    }
    close $stream
    return $pins
}

# SLEW REPAIR BY VT SWAP
# A net that routing left over the slew limit gets its driver's faster twin of the same footprint, so
# no cell moves and no wire changes. Rounds repeat while a swap is left to make.
set report [open $reports/6_final_slew.rpt w]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin [slew_violators $reports/6_final_slew_checks.rpt] {
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set changes 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} continue
        $inst swapMaster $twin_master
        puts $report "round $round: $name $master -> $twin"
        incr changes
    }
    incr swapped $changes
    if {$changes == 0} break
}
set left [llength [slew_violators $reports/6_final_slew_checks.rpt]]
puts $report "swapped $swapped drivers, $left pins over the slew limit left"
close $report
puts [exec cat $reports/6_final_slew.rpt]

# OUTPUTS
write_db $::env(STAGE_OUTPUT)
write_def $stem.def
source $::env(FLOW_SCRIPTS)/write_netlist.tcl
