source $::env(FLOW_DIR)/corners.tcl
read_db $build/repair_func.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# CONSTRAINTS
# Estimated before and after the constraints, as in the functional repair, so that the port references are picked
# on wired clock nets.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement

# SCAN ENABLE TREE
# scan_en is held at 0 in func, so it reaches every scan flop unbuffered until shift mode frees it here. The margins
# are those of the functional repair. Its fanout limit is left out, because the functional nets are split already,
# and on the scan enable it took the tree from 497 buffers to 751.
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin 15
report_worst_slack -max

# HOLD IN SHIFT
# The chain paths from each QN to the next SI and the scan enable tree get their hold buffers here.
report_worst_slack -min
repair_timing -hold -hold_margin 20
report_worst_slack -min
global_connect

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/repair_shift.odb
