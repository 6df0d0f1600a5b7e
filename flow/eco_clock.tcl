set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set touched [open $::env(ECO_NETS) w]

# A variant without a clock slew target keeps the routed database as it is.
if {$::env(ECO_CLOCK_SLEW) eq ""} {
  close $touched
  puts "ECO clock: no clock slew target, nothing moved"
  write_db $::env(ECO_OUTPUT)
  exit
}
set slew_target $::env(ECO_CLOCK_SLEW)

# TYPICAL CORNER
# The clock slew limit at register and register-file pins is judged at the typical corner on the extraction of
# the routed database.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_TT_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/func.sdc
read_spef $::env(ECO_SPEF)

# SLOW LEAVES
set slow [dict create]
set clock_pins [all_registers -clock_pins]
puts "ECO clock: [llength $clock_pins] register clock pins"
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![dict exists $slow $net] || [dict get $slow $net] < $slew} {
    dict set slow $net $slew
  }
}
puts "ECO clock: [dict size $slow] clock nets over $slew_target ps at TT"

# LEAF DRIVERS
# A leaf buffer that the tree left far from its registers drives them through a long wire on the lower layers,
# which sets the slew at every pin. The buffer goes to the centre of its loads, so that the long wire lies ahead of
# it and is driven from a buffer with few loads. Only clock buffers move; a clock gate is reported and left.
global_route -start_incremental
set moved {}
dict for {net slew} $slow {
  set name [$net getName]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "ECO clock: %s at %.1f ps has no buffer to move" $name $slew]
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$driver getLocation] old_x old_y
  $driver setPlacementStatus PLACED
  $driver setLocation $x $y
  lappend moved $driver
  puts [format "ECO clock: %s at %.1f ps, %s moved %.1f um to its %d loads" $name $slew [$driver getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] [llength $xs]]
  puts $touched $name
  puts $touched [[[$driver findITerm A] getNet] getName]
}
close $touched

# LEGALIZATION
# Every other cell is locked, so that only the moved buffers find a site. Clock buffers stay firm, as after the
# tree.
if {[llength $moved] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $moved $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_clock.rpt
puts "ECO clock: [llength $moved] leaf buffers moved"

write_db $::env(ECO_OUTPUT)
