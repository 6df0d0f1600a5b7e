# PORT BUFFERS BESIDE THEIR PINS
# Each buffer that buffer_ports put on a port (an instance named input<N> or output<N>) must lie within CHECK_PORT_UM
# of its port's pin, measured from the pin's centre to the nearest point of the cell, along x plus along y, and must
# still be FIRM, as the detailed placement stage left it. The repairs put hold and repair buffers between a port and
# its buffer, so the port is found through any chain of buffers on the buffer's port side. A database without a
# single port buffer, or a port buffer that reaches no port, fails.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit [expr {round(1000 * $::env(CHECK_PORT_UM))}]

proc port_of {inst side} {
  for {set hop 0} {$hop < 20} {incr hop} {
    set net [[$inst findITerm $side] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [lindex $bterms 0]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![string match BUF* [[$other getMaster] getName]]} continue
      if {($side eq "A" && [$iterm isOutputSignal]) || ($side eq "Y" && [$iterm isInputSignal] && [llength [$net getITerms]] == 2)} {
        set next $other
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
}

set count 0
set worst 0
set worst_name ""
set failures 0
foreach inst [$block getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    set side A
  } elseif {[regexp {^output[0-9]+$} [$inst getName]]} {
    set side Y
  } else {
    continue
  }
  incr count
  set bterm [port_of $inst $side]
  if {$bterm eq ""} {
    puts "PORTS [$inst getName] reaches no port"
    incr failures
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
puts [format "PORTS %d port buffers checked, worst %.1f um from its pin (%s), %d beyond %s um or not held" $count \
  [expr {$worst / 1000.0}] $worst_name $failures $::env(CHECK_PORT_UM)]
if {$count == 0 || $failures > 0} {
  exit 1
}
