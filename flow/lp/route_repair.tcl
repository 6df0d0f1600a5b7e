source $::env(FLOW_DIR)/corners.tcl
read_db $build/global_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CONSTRAINTS
# Estimated before and after the constraints, as in the functional repair, so that the port references are picked
# on wired clock nets.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The guides give longer wires than the placement estimate did, so setup and hold are repaired again on them and
# only the nets that change are routed again. The margins and the fanout limit are those of the functional repair,
# but for hold. With a hold margin of 18 or 20 ps the hold repair on the global routes listed its misses and inserted
# nothing, without a message, so it keeps 15 ps here, after the placement repair has taken hold to 20. The hold
# repair keeps the setup margin, as at placement.
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set_max_fanout 40 [current_design]
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect

# TIMING AFTER REPAIR
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $build/route_repair.odb
