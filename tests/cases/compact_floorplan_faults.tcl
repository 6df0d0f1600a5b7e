read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set core_x [[$block getCoreArea] xMin]

# HEAD COLUMN OVER THE SOUTH BANK ROW
# The head goes 3 um west of the keep-out as in release 1.0, and its sites go with it, so that only the macro and
# its row cut can fail it.
set head_x [expr {$core_x + round(([$keepout xMin] - 3000 - $core_x) / 54.0) * 54}]
set sites [open $::env(CHECK_SITES)]
set fault_sites [open $::env(FAULT_SITES) w]
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name slot site_x site_y
  if {[string match u_broadcast.head_q* $name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    $inst setPlacementStatus PLACED
    $inst setLocation $head_x $site_y
    $inst setPlacementStatus FIRM
    set site_x $head_x
  }
  puts $fault_sites [join [list $name $slot $site_x $site_y] \t]
}
close $sites
close $fault_sites

# KEEP-OUT MOVED EAST
set moved_keepout [lindex [$block getBlockages] 0]
odb::dbBlockage_create $block [expr {[$keepout xMin] + 5000}] [$keepout yMin] [expr {[$keepout xMax] + 5000}] [$keepout yMax]
odb::dbBlockage_destroy $moved_keepout

# PIN ON THE WRONG EDGE
place_pin -pin_name link0_ready -layer M5 -location {30 0} -pin_size {0.048 0.048}

# DIE OF RELEASE 1.0
# Its north and east edges move, so the pins there fail too. The planted pin fault therefore moves a west pin, whose
# edge stays where it was.
set die [odb::Rect]
$die init 0 0 174960 117990
$block setDieArea $die

write_db $::env(FAULT_DB)
