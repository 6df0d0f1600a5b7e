source $::env(FLOW_DIR)/load.tcl
read_db $build/stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT BUFFERS
# After stitching, so that the scan outputs get their buffers too.
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup -skip_last_gasp
report_wns
report_tns

# New buffers and resized cells join the supplies.
global_connect

write_db $build/resize.odb
