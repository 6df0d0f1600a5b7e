source $::env(FLOW_DIR)/corners.tcl
read_db $build/repair_func.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# SCAN ENABLE TREE
# scan_en is held at 0 in func, so it reaches every scan flop unbuffered until shift mode frees it here.
repair_design
repair_timing -setup
report_worst_slack -max

# HOLD IN SHIFT
# The chain paths from each QN to the next SI and the scan enable tree get their hold buffers here.
report_worst_slack -min
repair_timing -hold -hold_margin 15
report_worst_slack -min
global_connect

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/repair_shift.odb
