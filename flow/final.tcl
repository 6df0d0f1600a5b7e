source $::env(FLOW_DIR)/load.tcl
set routed eco
if {[info exists ::env(FLOW_ROUTED)]} {
  set routed $::env(FLOW_ROUTED)
}
read_db $build/$routed.odb

# FILL
# Every gap in every row is filled, beside the tap cells that stay in place. The placer matches each gap's threshold
# implant, so fillers of all three flavours are offered. Fillers carry no metal beyond the rails, so they cannot
# break spacing to the routed wires as decap cells could.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
