source $::env(FLOW_DIR)/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_end_x [expr {[$core xMax] / 1000.0}]
set core_end_y [expr {[$core yMax] / 1000.0}]

# MACROS BY ROLE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[(\d)\]} $name -> region]} {
    set bank($region) [$inst getName]
  } elseif {[string match u_queue.* $name]} {
    set queue [$inst getName]
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[array size bank] != 8 || ![info exists queue]} {
  error "expected eight region banks and one queue, found [array size bank] banks"
}

# REGION BANKS
# Banks 0 to 3 run west to east along the north edge and banks 7 to 4 along the south edge, so the gather's
# neighbours r-1 and r+1 are adjacent, the 7 to 0 wrap included. Each row holds two back-to-back pairs. The pins
# of a pair face west and east, into a 6 um channel at the west edge, an 8 um channel that two pin edges share, and
# the open area west of the keep-out.
# Macro origins sit on the 0.054 um site grid in x, so a pair is 155 sites wide with 0.01 um between the backs. In y
# they sit on the 0.048 um M4 track grid, so that every pin is on a track, and the north row is rounded down to stay
# inside the core.
set site 0.054
set track 0.048
set width [expr {ceil(8.36 / $site) * $site}]
set height 28.0
set west_channel [expr {ceil(6.0 / $site) * $site}]
set pair_channel [expr {ceil(8.0 / $site) * $site}]
set x(0) [expr {$core_x + $west_channel}]
set x(1) [expr {$x(0) + $width}]
set x(2) [expr {$x(1) + $width + $pair_channel}]
set x(3) [expr {$x(2) + $width}]
set north_y [expr {floor(($core_end_y - $height) / $track) * $track}]
set south_y $core_y

foreach column {0 1 2 3} north_orient {R0 MY R0 MY} south_orient {MX R180 MX R180} {
  place_macro -macro_name $bank($column) -location [list $x($column) $north_y] -orientation $north_orient
  place_macro -macro_name $bank([expr {7 - $column}]) -location [list $x($column) $south_y] -orientation $south_orient
}

# QUEUE
# East of the eight lane columns at their pitch, at mid-height, with its pins facing west to the collector that
# writes it and the weighting that reads it. The logic east of it takes the north-east and south-east corners.
set keepout_end_x [expr {[[[lindex [$block getBlockages] 0] getBBox] xMax] / 1000.0}]
set lane_pitch 6.0
set queue_x [expr {$core_x + round(($keepout_end_x + 8 * $lane_pitch - $core_x) / $site) * $site}]
set queue_y [expr {$core_y + round(($core_end_y - $core_y - $height) / 2 / $track) * $track}]
place_macro -macro_name $queue -location [list $queue_x $queue_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "MACRO %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [string map {\\ ""} [$inst getName]] [$inst getOrient] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}

write_db $build/macros.odb
