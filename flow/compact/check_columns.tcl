read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sites_file [expr {[info exists ::env(CHECK_SITES)] ? $::env(CHECK_SITES) : "$::env(FLOW_BUILD)/columns.tsv"}]

# ROWS AND MACROS
# A column register must stand wholly on a row and clear of every macro and of its 0.5 um row cut.
set halo 500
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [string map {\\ ""} [$inst getName]] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc on_row {box} {
  global row_spans
  if {![info exists row_spans([$box yMin])]} {
    return 0
  }
  foreach span $row_spans([$box yMin]) {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc macro_under {box} {
  global macros
  foreach macro $macros {
    lassign $macro name x y end_x end_y
    if {[$box xMin] < $end_x && [$box xMax] > $x && [$box yMin] < $end_y && [$box yMax] > $y} {
      return $name
    }
  }
  return ""
}

# SITES AGAINST PLACEMENT
set sites [open $sites_file]
set count 0
set worst 0.0
set failures 0
set blocked 0
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name slot site_x site_y
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "COLUMNS missing $name"
    incr failures
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $site_x, $y - $site_y) / 1000.0}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 1.0} {
    puts [format "COLUMNS %s is %.3f um from its site" $name $distance]
    incr failures
  }
  set box [$inst getBBox]
  set macro [macro_under $box]
  if {$macro ne ""} {
    puts [format "COLUMNS %s at (%.3f, %.3f) um is over %s or its row cut" $name [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}] $macro]
    incr blocked
  } elseif {![on_row $box]} {
    puts [format "COLUMNS %s at (%.3f, %.3f) um stands on no row" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr blocked
  }
  incr count
}
close $sites
puts [format "COLUMNS %d registers checked, worst %.3f um from its site, %d beyond 1 um or missing, %d over a macro or off the rows" \
  $count $worst $failures $blocked]
if {$count == 0 || $failures > 0 || $blocked > 0} {
  exit 1
}
