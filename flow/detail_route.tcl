source $::env(FLOW_DIR)/load.tcl
read_db $build/route_repair.odb

# DETAILED ROUTE
# Signals and clocks on M2 to M7, as in global routing.
set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

write_db $build/detail_route.odb
