set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set reports $::env(REPORT_DIR)
pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The SDC is read again with the routed wires, so that port budgets count from their mean clock arrival.
read_sdc $::env(SDC_FILE)

# ELECTRICAL REPAIR
# Slew and load with the routed wires. Moved cells are routed again after each repair.
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING REPAIR
# A second setup pass works on the few endpoints that the first one leaves.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental

# LAST REPAIR
# The moved cells' new wires cost the servo's step paths about 10 ps, so both repairs run once more.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
global_connect
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so this can only confirm that nothing is found.
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt] != 0} {
    error "antenna violations after global route"
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/5_1_grt_hold.rpt
report_worst_slack -max > $reports/5_1_grt_summary.rpt
report_tns -max >> $reports/5_1_grt_summary.rpt
report_worst_slack -min >> $reports/5_1_grt_summary.rpt
report_tns -min >> $reports/5_1_grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_grt_summary.rpt
set cell_report_file $reports/5_1_grt_summary.rpt
source $::env(FLOW_SCRIPTS)/cell_report.tcl
puts [exec cat $reports/5_1_grt_summary.rpt]

set cells_legal 1
source $::env(FLOW_SCRIPTS)/checks.tcl

write_db $::env(STAGE_OUTPUT)
