# PORT BUFFERS BESIDE THEIR PINS
# Each buffer that buffer_ports put on a port (an instance named input<N> or output<N>, whose input pin is on an
# input port's net or whose output pin is on an output port's net) must lie within CHECK_PORT_UM of its pin,
# measured from the pin's centre to the nearest point of the cell, along x plus along y, and must still be FIRM, as
# the detailed placement stage left it. A database without a single port buffer fails.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit [expr {round(1000 * $::env(CHECK_PORT_UM))}]

set count 0
set worst 0
set worst_name ""
set failures 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direction [$bterm getIoType]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {!($direction eq "INPUT" && [$iterm isInputSignal] && [regexp {^input[0-9]+$} [$inst getName]]) &&
        !($direction eq "OUTPUT" && [$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]])} continue
    incr count
    set cell [$inst getBBox]
    set near_x [expr {max([$cell xMin], min($pin_x, [$cell xMax]))}]
    set near_y [expr {max([$cell yMin], min($pin_y, [$cell yMax]))}]
    set distance [expr {abs($near_x - $pin_x) + abs($near_y - $pin_y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name "[$bterm getName] [$inst getName]"
    }
    if {$distance > $limit} {
      puts [format "PORTS %s buffer %s is %.1f um from its pin" [$bterm getName] [$inst getName] [expr {$distance / 1000.0}]]
      incr failures
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      puts [format "PORTS %s buffer %s is %s, not FIRM" [$bterm getName] [$inst getName] [$inst getPlacementStatus]]
      incr failures
    }
  }
}
puts [format "PORTS %d port buffers checked, worst %.1f um from its pin (%s), %d beyond %s um or not held" $count \
  [expr {$worst / 1000.0}] $worst_name $failures $::env(CHECK_PORT_UM)]
if {$count == 0 || $failures > 0} {
  exit 1
}
