source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# TOUCHED NETS
# Each repair session lists the nets whose pins, cells or cell positions it changed. With none in any mode, the
# database is written again as it was, without a route.
set names {}
foreach path $::env(ECO_NETS) {
  set list [open $path]
  lappend names {*}[split [string trim [read $list]] \n]
  close $list
}
set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
if {[llength $names] == 0} {
  puts "ECO nothing to route"
  write_db $::env(ECO_OUTPUT)
  exit
}
puts "ECO [llength $names] nets touched by the repair"

# DETAILED ROUTE OF EVERY SIGNAL NET
# Routing only the touched nets around the kept wires was tried three ways and left markers that no pass removed
# (run record "ECO stage on the routed database"): the router computes pin access with the kept wires in place, so a
# new cell under a kept trunk, or a pin beside one, cannot be reached (DRT-1231, and a short that 60 passes over every
# net kept). The stage therefore keeps the placement of every unchanged cell and routes every net again on its
# guides, as the detailed route stage does: the repair session's incremental global route gave the touched nets new
# guides, and all others keep theirs.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO wires of $destroyed nets removed; every net is routed again on its guides"

set_routing_layers -signal M2-M7 -clock M2-M7
file mkdir $build/reports
set report $build/reports/eco_route_drc.rpt
detailed_route -output_drc $report -verbose 1

set markers 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
if {$markers > 0} {
  puts "ECO $markers markers remain"
  exit 1
}
puts "ECO route ends with no marker"

write_db $::env(ECO_OUTPUT)
