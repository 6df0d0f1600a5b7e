source $::env(FLOW_DIR)/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $build/1_synth.v
link_design sawfly_met

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# OUTLINE
# The largest core of aspect 1.5 on whole rows and on the 0.432 um grid whose die, with the pin margin, stays within
# the 17,547 um2 of the derivative's area goal. With 1.3's netlist and every flop at its scan flop's area it starts
# near 62%. A netlist that would start above the target no longer fits the outline.
set utilization 0.62
set aspect 1.5
set die_area_max 17547.0
set core_width 156.816
set core_height 104.490
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / 1e6}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set start_utilization [expr {$cell_area / ($core_width * $core_height)}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "OUTLINE cells %.1f um2 (%d flops at %.4f um2) core %.3f x %.3f um die %.3f x %.3f um utilization %.1f%%" \
  $cell_area $flop_count $scan_flop_area $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]
if {$start_utilization > $utilization + 0.01} {
  error "the netlist starts at [format %.1f [expr {100 * $start_utilization}]]% of the fixed core"
}
if {abs($core_width / $core_height - $aspect) > 0.015} {
  error "the core aspect is not $aspect"
}
if {$die_width * $die_height > $die_area_max} {
  error "the die of [format %.1f [expr {$die_width * $die_height}]] um2 exceeds $die_area_max um2"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# KEEP-OUT
# The die's thermal sensor and process monitor sit here, so nothing is placed and no metal, power grid included,
# is drawn in it on any layer.
set keepout_size 12.0
set keepout_x [expr {round(($die_width / 3 - $keepout_size / 2) * 1000)}]
set keepout_y [expr {round(($die_height / 2 - $keepout_size / 2) * 1000)}]
set keepout_end_x [expr {$keepout_x + round($keepout_size * 1000)}]
set keepout_end_y [expr {$keepout_y + round($keepout_size * 1000)}]
odb::dbBlockage_create $block $keepout_x $keepout_y $keepout_end_x $keepout_end_y
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y $keepout_end_x $keepout_end_y
}
puts [format "KEEPOUT %.3f %.3f %.3f %.3f" [expr {$keepout_x / 1000.0}] [expr {$keepout_y / 1000.0}] \
  [expr {$keepout_end_x / 1000.0}] [expr {$keepout_end_y / 1000.0}]]

# KEEP-OUT ROWS
# Rows that cross the keep-out are split at its edges, on whole sites, so that tapcell closes both halves with end
# caps. tapcell cuts rows only around macros.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box yMin] >= $keepout_end_y} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end_x [$box xMax]
  set west_sites [expr {($keepout_x - $row_x) / $site_width}]
  set east_x [expr {$row_x + (($keepout_end_x - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end_x - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# TIE CELLS
# One tie cell for each constant pin, so that the ties sit beside the macro pins that they hold.
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

write_db $build/floorplan.odb
