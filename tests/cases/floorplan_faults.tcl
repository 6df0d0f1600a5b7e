read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ROTATED MACRO
set bank [$block findInst {g_bank\[2\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# SCRIPTED REGISTER IN THE KEEP-OUT
set keepout [[lindex [$block getBlockages] 0] getBBox]
set intruder [$block findInst {u_broadcast.coll_q\[0\]_reg}]
$intruder setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$intruder setPlacementStatus FIRM

# PIN ON THE WRONG EDGE
place_pin -pin_name clk_ring -layer M4 -location {0 40} -pin_size {0.048 0.048}

# BROKEN CHAIN
set flop [$block findInst {g_lane\[3\].u_lane.acc_q\[7\]_reg}]
[$flop findITerm SI] disconnect

# COLUMN REGISTER OFF ITS SITE
set moved [$block findInst {g_lane\[0\].u_lane.acc_q\[0\]_reg}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2000}] $y

# UNCONNECTED SUPPLY
[$flop findITerm VDD] disconnect

# UNGATED MACRO CLOCK
set macro [$block findInst {g_bank\[5\].u_bank.u_macro}]
set gate [$block findInst {g_bank\[5\].u_bank.u_read_gate.u_icg}]
[$macro findITerm rclk] disconnect
[$macro findITerm rclk] connect [[$gate findITerm CLK] getNet]

write_db $::env(FAULT_DB)
