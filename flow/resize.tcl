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
# Only SS is loaded here. The margins of the later repair stages also cover the FF loads, which are 15% above SS.
estimate_parasitics -placement
set_max_fanout 40 [current_design]
repair_design -slew_margin 35 -cap_margin 20

# SETUP REPAIR
repair_timing -setup -skip_last_gasp
report_wns
report_tns

# New buffers and resized cells join the supplies.
global_connect

write_db $build/resize.odb
