source $::env(FLOW_DIR)/load.tcl
read_db $build/resize.odb
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement

# PORT BUFFERS HELD
# The buffers that buffer_ports put on the ports in the resize stage stand at their pins, and legalization leaves
# each within a few um. improve_placement then shortens wires without the port's own pin: in the revision's third
# attempt it drew the buffers of met_valid and scan_out[8] 52 and 48 um towards their registers, and the hand-off
# model lumped the long wire after them into the port's load. They are found by query (an instance named input<N> or
# output<N>, a buffer whose input pin on an input port's net or whose output pin on an output port's net), not by
# every buffer on a port's net: a synthesis buffer on ring_in_data[1] is a cell of the logic and may move. They
# stay FIRM from here to the final database, so the detailed placements of the tree, the repair stages and the ECO
# leave them where they are, as the tree stage holds the clock drivers. flow/check_ports.tcl measures them after
# this stage and after the shift repair.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direction [$bterm getIoType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "INPUT" && [$iterm isInputSignal] && [regexp {^input[0-9]+$} [$inst getName]]} {
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]]} {
    } else {
      continue
    }
    $inst setPlacementStatus FIRM
    incr held
  }
}
if {$held == 0} {
  error "no port buffer found"
}
puts "PORTS $held port buffers held in place"

improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/detail_place.odb
