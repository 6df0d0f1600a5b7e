read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SITES AGAINST PLACEMENT
set sites [open $::env(FLOW_BUILD)/columns.tsv]
set count 0
set worst 0.0
set failures 0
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
  incr count
}
close $sites
puts [format "COLUMNS %d registers checked, worst %.3f um from its site, %d beyond 1 um or missing" $count $worst $failures]
if {$count == 0 || $failures > 0} {
  exit 1
}
