set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set touched [open $::env(ECO_NETS) w]

# OUTPUT PORT BUFFERS BESIDE THEIR PINS
# The hand-off Liberty model lumps the wire after an output's buffer into the port's load, so an output whose
# buffer stands far from its pin is timed differently by the model and by the full netlist. The buffers that
# buffer_ports puts on the outputs start at their pins, and legalization leaves each within a few um, but
# improve_placement shortens wires without the port's own pin: in the power revision's third attempt it drew the
# buffers of met_valid and scan_out[8] 52 and 48 um towards their registers, and the model was 3.5 and 3.1 ps off
# the full netlist, against 3.0 ps allowed. Every other output buffer stood within 15 um. Here a buffer farther
# than ECO_PORT_BUFFER_UM from its pin goes to the nearest legal site beside it, so that the long wire lies ahead of
# the buffer, inside the block. A variant without the setting keeps the routed database as it is.
if {$::env(ECO_PORT_BUFFER_UM) eq ""} {
  close $touched
  puts "ECO ports: no port buffer distance, nothing moved"
  write_db $::env(ECO_OUTPUT)
  exit
}
set limit [expr {round(1000 * $::env(ECO_PORT_BUFFER_UM))}]

proc pin_distance {inst x y} {
  set box [$inst getBBox]
  set near_x [expr {max([$box xMin], min($x, [$box xMax]))}]
  set near_y [expr {max([$box yMin], min($y, [$box yMax]))}]
  return [expr {abs($near_x - $x) + abs($near_y - $y)}]
}

set core [$block getCoreArea]
set buffers 0
set far {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^output[0-9]+$} [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    incr buffers
    set distance [pin_distance $inst $pin_x $pin_y]
    if {$distance > $limit} {
      lappend far [list $inst [$bterm getName] $pin_x $pin_y $distance]
    }
  }
}
if {$buffers == 0} {
  error "no output port buffer found"
}
puts "ECO ports: $buffers output port buffers, [llength $far] farther than $::env(ECO_PORT_BUFFER_UM) um from their pins"

# MOVE AND LEGALIZE
# The buffer's origin goes to the pin, held inside the core; legalization with every other cell locked then finds
# it the nearest free site. The nets on both sides of it get new guides from the incremental global route.
global_route -start_incremental
set moved {}
foreach row $far {
  lassign $row inst port pin_x pin_y distance
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend moved $inst
  puts $touched [[[$inst findITerm A] getNet] getName]
  puts $touched [[[$inst findITerm Y] getNet] getName]
}
close $touched
if {[llength $moved] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $moved $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_ports.rpt

# A moved buffer that legalization could not bring within the limit fails the stage.
foreach row $far {
  lassign $row inst port pin_x pin_y before
  set after [pin_distance $inst $pin_x $pin_y]
  puts [format "ECO ports: %s buffer %s moved from %.1f to %.1f um of its pin" $port [$inst getName] \
    [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
  if {$after > $limit} {
    error "$port: its buffer is still [expr {$after / 1000.0}] um from its pin"
  }
}
puts "ECO ports: [llength $moved] output port buffers moved"

write_db $::env(ECO_OUTPUT)
