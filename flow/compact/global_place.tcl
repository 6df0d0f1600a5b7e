source $::env(FLOW_DIR)/load.tcl
read_db $build/place_columns.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# TARGET DENSITY
# The movable cells' share of the free core, with 19% more cell area for the placer's pin-density adjustment and the
# cells that repair and the clock tree add later, as release 1.0 allows, and no room beyond that for cells to crowd
# along the data flow. The hold buffers take that room in the western third: with 7 points of it the shift repair's
# legalization there moved 2,984 cells more than 2 um and cost the worst link receiver path 21 ps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set movable_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set density [format %.2f [expr {1.19 * $movable_area / $free_area}]]
puts [format "DENSITY movable %.0f um2 free %.0f um2 target %.2f" \
  [expr {$movable_area / 1e6}] [expr {$free_area / 1e6}] $density]

# GLOBAL PLACEMENT
# The column registers are fixed and the rest is placed around them.
global_placement -density $density -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# New buffers and resized cells join the supplies.
global_connect

write_db $build/global_place.odb
