source $::env(FLOW_DIR)/load.tcl
read_db $build/macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# LINKS
# West edge, link 0 at the top. Links 0 and 1 write the north banks and links 2 and 3 the south banks.
set quarter [expr {$height / 4}]
foreach link {0 1 2 3} {
  set top [expr {$height - $link * $quarter}]
  set_io_pin_constraint -region left:[span [expr {$top - $quarter + 2}] [expr {$top - 2}]] -group -order \
    -pin_names [concat link${link}_ready link${link}_valid [bus link${link}_data 64]]
}

# MET
# East edge at mid-height, beside met_sum.
set_io_pin_constraint -region right:[span [expr {$height / 2 - 8}] [expr {$height / 2 + 8}]] -group -order \
  -pin_names [concat met_valid [bus met_data 32]]

# RING AND SCAN
# North edge. The ring pins sit above the ring node. Chain k enters and leaves above the k-th eighth of the die,
# where its flops are, and chain 8 beside the ring pins.
set ring_x [expr {0.62 * $width}]
set_io_pin_constraint -region top:[span [expr {$ring_x - 3}] [expr {$ring_x + 3}]] -group -order \
  -pin_names [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] \
    {scan_in[8]} {scan_out[8]}]
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_x [expr {($chain + 0.5) * $width / 8}]
  set_io_pin_constraint -region top:[span [expr {$chain_x - 1}] [expr {$chain_x + 1}]] -group -order \
    -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_io_pin_constraint -region top:[span [expr {$width / 2 - 1}] [expr {$width / 2 + 1}]] -group -order \
  -pin_names {scan_en test_mode}

# CLOCKS AND RESETS
# South edge. clk_core enters at the middle for a balanced tree, clk_ring below the ring node.
set_io_pin_constraint -region bottom:[span [expr {$width / 2 - 1}] [expr {$width / 2 + 1}]] -group -order \
  -pin_names {rst_core_n clk_core}
set_io_pin_constraint -region bottom:[span [expr {$ring_x - 1}] [expr {$ring_x + 1}]] -group -order \
  -pin_names {clk_ring rst_ring_n}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/pins.odb
