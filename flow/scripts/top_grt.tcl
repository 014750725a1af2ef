set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top_repair.tcl

# ROUTING LAYERS
# The partitions' abstracts block M1 to M6, so over them only M7 is left.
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
read_sdc $::env(SDC_FILE)

# REPAIR
# Slew and load first with the routed wires, then setup and hold, and slew again for the hold
# buffers. Moved cells are routed again. With the repairs inside the incremental route instead, some nets
# came back from it with detours of several hundred um. Hold into the memories gets 20 ps more
# uncertainty at their clock pins than the SDC's 8, since their write paths lost 18 ps from here to
# extraction.
top_repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
set memory_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        lappend memory_clock_pins $pin
    }
}
if {[llength $memory_clock_pins] != 16} {
    error "expected 16 memory clock pins, found [llength $memory_clock_pins]"
}
set_clock_uncertainty -hold 28.0 $memory_clock_pins
# As at the clock tree stage, paths from the partitions' outputs wait for the routed ECO, and scan inputs
# are repaired to SCAN_HOLD_MARGIN only.
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == tsu_port"] -filter "direction == output"]
set_false_path -hold -through $partition_outputs
set scan_inputs [get_pins */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
unset_path_exceptions -hold -through $partition_outputs
unset_clock_uncertainty -hold $memory_clock_pins
set_dont_use $delay_cells
top_repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

# SLEW AFTER THE REROUTE
# The incremental route lengthened a few nets of placement's fanout buffers past the slew limit (a BUFx2
# on 18 loads over 100 um reached 400 ps at SS), so slew is repaired once more on the new wires.
estimate_parasitics -global_routing
top_repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so jumpers are the only repair if one is ever
# found, and the stage stops if any is left.
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt] != 0} {
    repair_antennas -jumper_only -iterations 3
    if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt] != 0} {
        error "antenna violations after global route"
    }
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

set legal 1
source $::env(FLOW_SCRIPTS)/top_checks.tcl

write_db $::env(STAGE_OUTPUT)
