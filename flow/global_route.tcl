source $::env(FLOW_DIR)/corners.tcl
read_db $build/repair_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, and M8 and M9 carry nothing but the power mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
file mkdir $build/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# ANTENNAS
# The platform's technology LEF states no antenna rules, so this finds nothing today; it stays in place for a
# technology LEF that does.
repair_antennas -iterations 3 -ratio_margin 10
check_antennas

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $build/global_route.odb
