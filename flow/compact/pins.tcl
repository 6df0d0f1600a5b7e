source $::env(FLOW_DIR)/load.tcl
read_db $build/macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

# Every region is a fraction of its edge, taken from release 1.0's die of 174.960 x 117.990 um, so each pin keeps
# its edge, its bit order and its place relative to the edge.
set reference_width 174.960
set reference_height 117.990

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

proc along_width {x} {
  global width reference_width
  return [expr {$x * $width / $reference_width}]
}

proc along_height {y} {
  global height reference_height
  return [expr {$y * $height / $reference_height}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# LINKS
# West edge, link 0 at the top, each link in its quarter less 2 um of 1.0's edge at both ends.
set quarter [expr {$height / 4}]
set link_margin [along_height 2.0]
foreach link {0 1 2 3} {
  set top [expr {$height - $link * $quarter}]
  set_io_pin_constraint -region left:[span [expr {$top - $quarter + $link_margin}] [expr {$top - $link_margin}]] \
    -group -order -pin_names [concat link${link}_ready link${link}_valid [bus link${link}_data 64]]
}

# MET
# East edge at mid-height, beside met_sum.
set met_half [along_height 8.0]
set_io_pin_constraint -region right:[span [expr {$height / 2 - $met_half}] [expr {$height / 2 + $met_half}]] \
  -group -order -pin_names [concat met_valid [bus met_data 32]]

# RING AND SCAN
# North edge. The ring pins sit above the ring node. Chain k enters and leaves above the k-th eighth of the die,
# where its flops are, and chain 8 beside the ring pins.
set ring_x [expr {0.62 * $width}]
set ring_half [along_width 3.0]
set_io_pin_constraint -region top:[span [expr {$ring_x - $ring_half}] [expr {$ring_x + $ring_half}]] -group -order \
  -pin_names [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] \
    {scan_in[8]} {scan_out[8]}]
set pair_half [along_width 1.0]
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_x [expr {($chain + 0.5) * $width / 8}]
  set_io_pin_constraint -region top:[span [expr {$chain_x - $pair_half}] [expr {$chain_x + $pair_half}]] -group -order \
    -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_io_pin_constraint -region top:[span [expr {$width / 2 - $pair_half}] [expr {$width / 2 + $pair_half}]] -group -order \
  -pin_names {scan_en test_mode}

# CLOCKS AND RESETS
# South edge. clk_core enters at the middle for a balanced tree, clk_ring below the ring node.
set_io_pin_constraint -region bottom:[span [expr {$width / 2 - $pair_half}] [expr {$width / 2 + $pair_half}]] -group -order \
  -pin_names {rst_core_n clk_core}
set_io_pin_constraint -region bottom:[span [expr {$ring_x - $pair_half}] [expr {$ring_x + $pair_half}]] -group -order \
  -pin_names {clk_ring rst_ring_n}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/pins.odb
