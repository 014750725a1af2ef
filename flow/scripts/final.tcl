set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set stem [file rootname [file rootname $::env(STAGE_OUTPUT)]]

# CELLS
# Counted ahead of the fill
set cell_report_file $reports/6_final_cells.rpt
file delete $cell_report_file
source $::env(FLOW_SCRIPTS)/cell_report.tcl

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
# The SDC is read again with the extracted wires, so that port budgets count from their mean clock
# arrival. Each corner then reads the SPEF on its own, as sign-off does, which also times the SDC's
# port loads right.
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
puts [exec cat $reports/6_final_summary.rpt $cell_report_file]

set clock_report_file $reports/6_final_clock.rpt
source $::env(FLOW_SCRIPTS)/clock_report.tcl

# STATIC DROP
# Fed from the M6 straps that are the partition's supply pins. Power is vectorless at SS, so the drop
# reads several times sign-off's, which takes the workload's power at TT.
foreach {net volts} [list VDD $::env(WC_VOLTAGE) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    analyze_power_grid -net $net -corner slow -error_file $reports/6_final_ir_$net.rpt
}

set cells_legal 1
source $::env(FLOW_SCRIPTS)/checks.tcl
