set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(ECO_MODE)

# FAST CORNER ALONE
# Hold, slew and capacitance are repaired at FF in a session of its own, one mode at a time, as sign-off times them.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_FF_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The parasitics come from a session of their own (flow/eco_extract.tcl), because extraction reorders the wires
# of the database that this session writes. Nets that the repair adds or changes have none until they are routed.
# The SDC picks its port reference from the timing as it stands, so the parasitics go in before it and again after
# it, as sign-off reads them.
# The nets of cells that the clock and port steps moved are read again from their estimate on the new placement
# (flow/eco_estimate.tcl), which replaces their extraction; the worst hold is reported on both.
set moved_nets [expr {[file size $::env(ECO_MOVED_SPEF)] > 0}]
read_spef $::env(ECO_SPEF)
if {$moved_nets} {
  read_spef $::env(ECO_MOVED_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/$mode.sdc
read_spef $::env(ECO_SPEF)
if {$moved_nets} {
  puts [format "ECO $mode: worst hold %+.1f ps with the moved cells on their old wires" \
    [worst_slack -min]]
  read_spef $::env(ECO_MOVED_SPEF)
  puts [format "ECO $mode: worst hold %+.1f ps with the moved cells on the estimate of their new wires" \
    [worst_slack -min]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# TIMING BEFORE REPAIR
report_worst_slack -min
report_worst_slack -max
report_tns -min
file mkdir $build/reports
report_check_types -violators -min_delay > $build/reports/eco_${mode}_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_count 20 > $build/reports/eco_${mode}_electrical_before.rpt

# STATE BEFORE REPAIR
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Global routing follows every edit, so that the changed nets leave with guides for the detailed router.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# HOLD
# The repair reads the extraction that sign-off reads, equal to it at every endpoint, so its margin is what the
# block hands off: at least 10 ps of hold at FF in each mode. Timing of the block flat inside a top (both netlists
# and their own SPEF) can read a path inside a block a few ps worse than the block alone, and the routed nets of the
# repair change a little once routed. On the database of the sign-off run at 32b801e, 1 func and 2 shift
# endpoints had less than 10 ps (+8.87 and +8.7 ps at the worst).
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# SLEW
# The loads of one net that come within 10% of their slew limit are long-wire ends, so they get one buffer at their
# centre, and the wire from the driver then ends at a single input. The standard cells' Liberty files limit every
# pin to 320 ps, and the register files' own file sets a default of 227 ps for theirs.
set slew_margin 0.10
proc liberty_slew_limit {file} {
  set liberty [open $file]
  set text [read $liberty]
  close $liberty
  regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit
  regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit
  expr {$limit * ($unit eq "ns" ? 1000.0 : 1.0)}
}
set cell_limit [liberty_slew_limit [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_*.lib]]
set macro_limit [liberty_slew_limit $platform/lib/NLDM/fakeregfile_64x64.lib]
set macro_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"]] {
  dict set macro_pins [get_full_name $pin] 1
}
set near [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set limit [expr {[dict exists $macro_pins [get_full_name $pin]] ? $macro_limit : $cell_limit}]
  if {[get_property $pin slew_max] <= $limit * (1.0 - $slew_margin)} continue
  dict lappend near [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {name loads} $near {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    puts "ECO $mode: clock net $name comes within the margin of the slew limit, which this stage does not repair"
    exit 1
  }
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[[$block findITerm [get_full_name $pin]] getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $loads] / $units}] [expr {$y / [llength $loads] / $units}]]
  insert_buffer -net $name -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
    -buffer_name eco_slew_${mode}_$count -net_name eco_slew_${mode}_$count
  puts "ECO $mode: [llength $loads] loads of $name within [expr {round($slew_margin * 100)}]% of the slew limit buffered at $location"
  incr count
}

# CAPACITANCE
# No driver comes near its limit on this block, so a driver within the margin stops the stage instead of being
# repaired.
set capacitance_margin 0.10
if {[sta::max_capacitance_check_slack_limit] < $capacitance_margin} {
  report_check_types -max_capacitance -max_count 5
  puts "ECO $mode: a driver is within [expr {round($capacitance_margin * 100)}]% of its capacitance limit"
  exit 1
}

# LEGALIZATION
# Cells that are neither new nor resized are locked, so that only the repair's own cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco_$mode.rpt
global_connect

# TOUCHED NETS
set touched [open $::env(ECO_NETS) w]
set count 0
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    puts $touched $name
    incr count
  }
}
close $touched
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
puts "ECO $mode: $added cells added, $count nets touched"

# TIMING AFTER REPAIR
# Touched nets carry no wire here, so these figures are a guide only.
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_count 5

write_db $::env(ECO_OUTPUT)
