source $::env(FLOW_DIR)/load.tcl

# NETLIST ON THE FLOORPLAN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(PLACEMENT_NETLIST)
link_design sawfly_met
read_def -floorplan_initialize $::env(PLACEMENT_FLOORPLAN)

# TAPS AND END CAPS
# The netlist leaves out the physical cells. The rows in the floorplan are already cut, so tapcell with the flow's
# own settings puts every tap and end cap back where the flow had it, and the columns step around them as before.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.5 -halo_width_y 0.5

write_db $build/scan.odb
