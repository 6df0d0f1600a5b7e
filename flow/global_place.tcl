source $::env(FLOW_DIR)/load.tcl
read_db $build/place_columns.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
# The column registers are fixed and the rest is placed around them.
global_placement -density 0.65 -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_wns
report_tns

# New buffers and resized cells join the supplies.
global_connect

write_db $build/global_place.odb
