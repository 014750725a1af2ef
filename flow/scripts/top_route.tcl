set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

if {![grt::have_routes]} {
    error "$::env(STAGE_INPUT) holds no global route"
}

# DETAILED ROUTE
# M1 holds cell pins and rails only. Over the partitions the router finds M7 alone, since their
# abstracts block M1 to M6.
set reports $::env(REPORT_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# CHECKS
set markers [detailed_route_num_drvs]
if {$markers != 0} {
    error "$markers routing violations remain, see $reports/5_route_drc.rpt"
}
if {[check_antennas -report_file $reports/5_route_antennas.rpt] != 0} {
    error "antenna violations after detailed route"
}
if {![design_is_routed]} {
    error "some nets are left unrouted"
}

write_db $::env(STAGE_OUTPUT)

# REPORTS
# Wire length by layer and area, into the stage's log
report_wire_length -summary
report_design_area
