set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(REPORT_DIR)
set stem [file rootname [file rootname $::env(STAGE_OUTPUT)]]

# FILL
filler_placement $::env(FILLERS)
global_connect
check_placement -verbose

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $stem.def

# NETLIST
source $::env(FLOW_SCRIPTS)/write_netlist.tcl

# PARASITICS
# The SDC is read again with the extracted wires, so port budgets count from their mean clock arrival.
# Each corner then reads the SPEF on its own, as sign-off does, which also times the port loads right.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
}

# TIMING
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/6_final_hold.rpt
report_worst_slack -max > $reports/6_final_summary.rpt
report_tns -max >> $reports/6_final_summary.rpt
report_worst_slack -min >> $reports/6_final_summary.rpt
report_tns -min >> $reports/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_summary.rpt
set cell_report_file $reports/6_final_summary.rpt
source $::env(FLOW_SCRIPTS)/cell_report.tcl
puts [exec cat $reports/6_final_summary.rpt]

set clock_report_file $reports/6_final_clock.rpt
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl

# POWER SOURCES
source $::env(FLOW_SCRIPTS)/top_bumps.tcl

set legal 1
source $::env(FLOW_SCRIPTS)/top_checks.tcl
