source $::env(FLOW_DIR)/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
report_wns
report_tns

# ELECTRICAL REPAIR
repair_design

# SETUP AT SS
repair_timing -setup -repair_tns 100
report_wns
report_tns

# HOLD AT SS AND FF
# The margin covers the step from placement estimates to extracted parasitics.
repair_timing -hold -hold_margin 15
report_worst_slack -min
report_wns
global_connect

write_db $build/repair_func.odb
