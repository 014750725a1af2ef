source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_repair.tcl

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# REPAIR
# The margins leave room for the moves of detailed placement.
top_repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/3_place_summary.rpt
report_worst_slack -max >> $reports/3_place_summary.rpt
report_tns >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_summary.rpt
set cell_report_file $reports/3_place_summary.rpt
source $::env(FLOW_SCRIPTS)/cell_report.tcl

# STRIP UTILIZATION
# Cells and taps over the row area north of the partitions, and over the south margin's
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_port"} {
        set partition_north [expr {max($partition_north, [[$inst getBBox] yMax])}]
    }
}
set rows {north 0.0 south 0.0}
set cells {north 0.0 south 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set side [expr {[$box yMin] >= $partition_north ? "north" : "south"}]
    dict set rows $side [expr {[dict get $rows $side] + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set side [expr {[[$inst getBBox] yMin] >= $partition_north ? "north" : "south"}]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict set cells $side [expr {[dict get $cells $side] + $area}]
}
set file [open $reports/3_place_summary.rpt a]
foreach side {north south} {
    set rows_area [dict get $rows $side]
    set cells_area [dict get $cells $side]
    puts $file [format "%-5s rows %9.1f um2, cells %8.1f um2, utilization %.1f %%" $side $rows_area \
        $cells_area [expr {100.0 * $cells_area / max(1.0, $rows_area)}]]
}
close $file
puts [exec cat $reports/3_place_summary.rpt]

set legal 1
source $::env(FLOW_SCRIPTS)/top_checks.tcl

write_db $::env(STAGE_OUTPUT)
