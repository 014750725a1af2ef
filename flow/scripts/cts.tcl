source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well before the flops.
# Their clock pins leave the net for the build and are hung on the register tree after it.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its pin, fed from the net above the nearest leaf
# buffer of the ungated tree, so that it sits at the flops' depth. Hung on the leaf net itself, an SRAM
# was clocked at the far end of that net's wire, up to 27 ps after the registers' mean.
proc gated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0 || [gated $net]} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of the register tree for [[$iterm getInst] getName]"
    }
    set sram [[$iterm getInst] getName]
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $feed
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins $sram/[[$iterm getMTerm] getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name ${sram}_clock_buffer -net_name ${sram}_clock
    [$iterm getNet] setSigType CLOCK
    puts "$sram clocked from [$feed getName], which feeds [$best getName]"
}
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
# The new links lengthen a few QN nets, so slew and load are repaired once more.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

# PORT BUDGETS
# The SDC is read again with the tree built, so that every port delay counts from the registers'
# mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
# A second setup pass works on the few endpoints that the first one leaves. On the servo's step
# paths it took the worst slack from -17.6 to +5.7 ps.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
# Hold buffers keep off paths within HOLD_SETUP_GUARD of failing setup. With no guard, one went at the
# output of a servo register that feeds both a capture register and the entry line, and cost that path
# 125 ps once globally routed.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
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
source $::env(FLOW_SCRIPTS)/clock_report.tcl

set cells_legal 1
source $::env(FLOW_SCRIPTS)/checks.tcl

write_db $::env(STAGE_OUTPUT)
