source $::env(FLOW_DIR)/load.tcl
read_db $build/scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_end_x [$core xMax]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set site 54

proc on_site {x} {
  global core_x site
  return [expr {$core_x + round(($x - $core_x) / double($site)) * $site}]
}

# ROW SLOTS
# Every column uses the same slots, so slot k lies on the same row in every column. Slots 0 to 67 carry the lane
# bus and end on the row below the keep-out. The keep-out's rows are skipped, so slot 68 is on the first row above it.
set row_ys {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  set row_orient($row_y) [$row getOrient]
  lappend row_ys $row_y
}
set row_ys [lsort -integer -unique $row_ys]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set free_rows {}
set first_keepout_row -1
foreach row_y $row_ys {
  if {$row_y + $row_height > [$keepout yMin] && $row_y < [$keepout yMax]} {
    if {$first_keepout_row < 0} {
      set first_keepout_row [llength $free_rows]
    }
  } else {
    lappend free_rows $row_y
  }
}
set lane_bus_width 68
set slot_rows [lrange $free_rows [expr {$first_keepout_row - $lane_bus_width}] end]

# COLUMN X
# The 68 bus slots below the keep-out reach down into the rows beside the south bank row, which is cut there, so the
# head cannot stand west of the keep-out as in release 1.0. It stands 1 um east of the bank rows' cut, inside the
# keep-out's x range, and passes it above and below as the lanes do. Lane n is 6 um east of lane n-1, the first 3 um
# clear of the keep-out, and each distribution copy sits between the second and third of the four lanes that it
# drives. The thirteen CORDIC stages are 2.4 um apart and end 6 um from the east edge of the core, in front of
# met_sum.
set halo 500
set bank_end_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_bank* [$inst getName]]} {
    set bank_end_x [expr {max($bank_end_x, [[$inst getBBox] xMax])}]
  }
}
set head_x [on_site [expr {$bank_end_x + $halo + 1000}]]
if {$head_x >= [$keepout xMax]} {
  error "the head column at [expr {$head_x / 1000.0}] um is east of the keep-out"
}
set lane_pitch 6000
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_x($lane) [on_site [expr {[$keepout xMax] + 3000 + $lane_pitch * $lane}]]
}
for {set group 0} {$group < 2} {incr group} {
  set dist_x($group) [on_site [expr {($lane_x([expr {4 * $group + 1}]) + $lane_x([expr {4 * $group + 2}])) / 2}]]
}
set stage_pitch 2400
for {set stage 0} {$stage <= 12} {incr stage} {
  set stage_x($stage) [on_site [expr {$core_end_x - 6000 - $stage_pitch * (12 - $stage)}]]
}

# REGISTERS TO SLOTS
# Lane bus layout as broadcast.sv builds it: probe eta and phi sit on the rows of the neighbour eta (bits 17 to 27)
# and phi (bits 28 to 38) that they are compared with. The accumulator starts on the first row above the keep-out.
# CORDIC x and y alternate bit by bit, because each rotation adds a shifted y to x and a shifted x to y.
set placements {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_broadcast\.head_q\[(\d+)\]_reg$} $name -> bit]} {
    lappend placements [list $inst $head_x $bit]
  } elseif {[regexp {^u_broadcast\.dist_q\[(\d+)\]_reg$} $name -> bit]} {
    set group [expr {$bit / $lane_bus_width}]
    lappend placements [list $inst $dist_x($group) [expr {$bit % $lane_bus_width}]]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.probe_eta_q\[(\d+)\]_reg$} $name -> lane bit]} {
    lappend placements [list $inst $lane_x($lane) [expr {17 + $bit}]]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.probe_phi_q\[(\d+)\]_reg$} $name -> lane bit]} {
    lappend placements [list $inst $lane_x($lane) [expr {28 + $bit}]]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.acc_q\[(\d+)\]_reg$} $name -> lane bit]} {
    lappend placements [list $inst $lane_x($lane) [expr {$lane_bus_width + $bit}]]
  } elseif {[regexp {^u_cordic\.g_stage\[(\d+)\]\.x_q\[(\d+)\]_reg$} $name -> stage bit]} {
    lappend placements [list $inst $stage_x($stage) [expr {2 * $bit}]]
  } elseif {[regexp {^u_cordic\.g_stage\[(\d+)\]\.y_q\[(\d+)\]_reg$} $name -> stage bit]} {
    lappend placements [list $inst $stage_x($stage) [expr {2 * $bit + 1}]]
  } elseif {[regexp {^u_cordic\.g_stage\[(\d+)\]\.z_q\[(\d+)\]_reg$} $name -> stage bit]} {
    lappend placements [list $inst $stage_x($stage) [expr {46 + $bit}]]
  }
}

# BLOCKED SITES BY ROW
# A register must stand wholly on a row, clear of every fixed cell and every macro. Rows are cut 0.5 um around the
# macros and at the keep-out, so the row spans give the cuts, and the macros with that halo are blocked as well. A
# column that would land on a blocked site moves east or west by whole sites, all of its registers together.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach row_y $row_ys {
      if {$row_y + $row_height > [$box yMin] - $halo && $row_y < [$box yMax] + $halo} {
        lappend blocked($row_y) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
  } elseif {[$inst isFixed]} {
    lappend blocked([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc clear {members x} {
  global blocked row_spans slot_rows
  foreach member $members {
    lassign $member inst slot
    set y [lindex $slot_rows $slot]
    set width [[$inst getMaster] getWidth]
    set on_row 0
    foreach span $row_spans($y) {
      if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
        set on_row 1
      }
    }
    if {!$on_row} {
      return 0
    }
    if {![info exists blocked($y)]} {
      continue
    }
    foreach span $blocked($y) {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

foreach placement $placements {
  lassign $placement inst x slot
  lappend column($x) [list $inst $slot]
}

# PLACE AND FIX
set sites [open $build/columns.tsv w]
set moved 0
foreach x [lsort -integer [array names column]] {
  set shift 0
  while {![clear $column($x) [expr {$x + $shift * $site}]]} {
    set shift [expr {$shift > 0 ? -$shift : 1 - $shift}]
    if {abs($shift) > 100} {
      error "no clear sites for the column at [expr {$x / 1000.0}] um within 100 sites"
    }
  }
  if {$shift != 0} {
    incr moved
  }
  set column_x [expr {$x + $shift * $site}]
  foreach member $column($x) {
    lassign $member inst slot
    set y [lindex $slot_rows $slot]
    lappend blocked($y) [list $column_x [expr {$column_x + [[$inst getMaster] getWidth]}]]
    $inst setOrient $row_orient($y)
    $inst setLocation $column_x $y
    $inst setPlacementStatus FIRM
    puts $sites [format "%s\t%d\t%d\t%d" [string map {\\ ""} [$inst getName]] $slot $column_x $y]
  }
}
close $sites
puts "COLUMNS placed [llength $placements] registers in [array size column] columns, $moved moved clear of fixed cells"

write_db $build/place_columns.odb
