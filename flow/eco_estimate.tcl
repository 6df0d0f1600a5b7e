set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# MOVED CELLS ON THEIR NEW WIRES
# The clock step and the port step move cells on the routed database, and the extraction that the hold repair reads
# was taken before the moves, so on it a moved cell still drives and is driven through the wires it had. Here the
# nets that either step listed are estimated from the placement as it now stands, on the wire models of the flow's
# placement stages (the clock nets on M5), and their parasitics alone are written to ECO_MOVED_SPEF, which the hold
# sessions read after the extraction so that it replaces those nets' parasitics. With no net listed the file is
# written empty and the hold sessions read the extraction alone.
set names {}
foreach path $::env(ECO_MOVED_NETS) {
  set list [open $path]
  lappend names {*}[split [string trim [read $list]] \n]
  close $list
}
set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
if {[llength $names] == 0} {
  close [open $::env(ECO_MOVED_SPEF) w]
  puts "ECO estimate: no cell moved, the hold repair reads the extraction alone"
  exit
}

source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_FF_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "moved net $name is not in the database"
  }
}

# The constraints name the clocks, so that the clock nets get the clock wire model.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set every $::env(ECO_MOVED_SPEF).all
estimate_parasitics -placement -spef_file $every

# Only the listed nets are kept: the header and name map whole, and the *D_NET sections of those nets. Names are
# compared without their escapes, which the database and the SPEF writer place differently.
set wanted [dict create]
foreach name $names {
  dict set wanted [string map {\\ {}} $name] 1
}
set input [open $every]
set text [read $input]
close $input
set first [string first "\n*D_NET" $text]
if {$first < 0} {
  error "$every has no *D_NET section"
}
set header [string range $text 0 $first]
set map [dict create]
foreach {line index name} [regexp -all -inline -line {^(\*[0-9]+)\s+(\S+)\s*$} $header] {
  dict set map $index [string map {\\ {}} $name]
}
set output [open $::env(ECO_MOVED_SPEF) w]
puts -nonewline $output $header
set kept 0
foreach section [lrange [split [string map [list "\n*D_NET" "\x01*D_NET"] [string range $text $first end]] \x01] 1 end] {
  if {![regexp {^\*D_NET\s+(\S+)} $section -> key]} {
    error "unparsed section in $every: [string range $section 0 80]"
  }
  set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
  if {[dict exists $wanted $name]} {
    puts -nonewline $output $section
    incr kept
  }
}
close $output
file delete $every
if {$kept != [llength $names]} {
  error "$kept of [llength $names] moved nets found in the estimate"
}
puts "ECO estimate: $kept nets of moved cells estimated on their new placement"
