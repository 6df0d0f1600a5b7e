# Plants three faults for the port buffer check (flow/check_ports.tcl) in a copy of a placed database: met_valid's
# output buffer moved 30 um west of where it stands, ring_in_data[0]'s input buffer set PLACED, no longer held, and
# link0_valid's input buffer cut from its port.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc port_buffer {block port pattern} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "$port has no port buffer"
}

set moved [port_buffer $block met_valid {^output[0-9]+$}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 30000}] $y
$moved setPlacementStatus FIRM
puts "FAULT met_valid buffer [$moved getName] moved 30 um west"

set freed [port_buffer $block {ring_in_data[0]} {^input[0-9]+$}]
$freed setPlacementStatus PLACED
puts "FAULT ring_in_data\[0\] buffer [$freed getName] set PLACED"

set cut [port_buffer $block link0_valid {^input[0-9]+$}]
[$cut findITerm A] disconnect
puts "FAULT link0_valid buffer [$cut getName] cut from its port"

write_db $::env(FAULT_DB)
