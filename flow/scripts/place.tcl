source $::env(FLOW_SCRIPTS)/load.tcl

estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets its own buffer at the edge, so the partition's pins see one known load and drive.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over inputs under case analysis (scan_mode in mode func), so those get theirs here.
foreach port [get_ports -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
    # Names are given, since insert_buffer -net crashes while making its own.
    set name [get_full_name $port]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $name -buffer_name input_$name -net_name ${name}_buffered
}

# SCAN ENABLE TREE
source $::env(FLOW_SCRIPTS)/scan_en_tree.tcl

# ELECTRICAL REPAIR
# Without a margin, slews came out up to 2 ps over the 320 ps limit once the cells were legalized.
repair_design -slew_margin 5
global_connect
detailed_placement

# SETUP REPAIR
# repair_timing can take out a buffer that slew needed, so repair_design runs once more after it.
repair_timing -setup
repair_design -slew_margin 5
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
report_worst_slack -max > $reports/3_place_summary.rpt
report_tns >> $reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_summary.rpt
set cell_report_file $reports/3_place_summary.rpt
source $::env(FLOW_SCRIPTS)/cell_report.tcl
puts [exec cat $reports/3_place_summary.rpt]

set cells_legal 1
source $::env(FLOW_SCRIPTS)/checks.tcl

write_db $::env(STAGE_OUTPUT)
