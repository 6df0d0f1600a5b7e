source $::env(FLOW_DIR)/corners.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REPAIR ON GLOBAL ROUTES
# The guides give longer wires than the placement estimate did, so setup and hold are repaired again on them and
# only the nets that change are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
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
