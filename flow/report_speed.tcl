set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(READ_DB)
set stage [file rootname [file tail $database]]
set parasitics $::env(READ_PARASITICS)
if {$parasitics ni {placement global_routing extract}} {
  error "READ_PARASITICS is $parasitics, not placement, global_routing or extract"
}
set out $::env(READ_OUT)
file mkdir $out

# SLOW CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_SS_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# As in report_timing.tcl, an extraction reaches the timer through a SPEF, and the SDC is read between two
# annotations because its port budgets count from the mean clock arrival of the layout as it stands.
set spef $out/$stage.spef
proc annotate {} {
  switch $::parasitics {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extract {read_spef $::spef}
  }
}
if {$parasitics eq "extract"} {
  # Extraction of a database without detailed routes gives nets no wire at all and optimistic timing, so it stops.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "$unrouted signal nets of $stage have no detailed route, so it cannot be extracted"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# CONSTRAINTS
annotate
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
annotate
if {$parasitics eq "extract"} {
  file delete $spef
}
set period [get_property [get_clocks clk_core] period]

# CLOCK ARRIVALS
# Latest arrival of a clock edge at a clock pin, from the edge's own time. The path iterator is used because the
# worst arrival at a clock pin is that of the falling edge.
proc clock_latency {pin edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> clock mark]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock reaches [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

# Input budgets count from the register that the SDC chose as reference, so a path from an input port is launched
# at that register's latency.
set reference {}
set reference_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] == 4} {
    dict set reference $name [clock_latency [lindex $words 3] rise]
    lappend reference_pins [format "%s from %s at %.1f ps" $name [get_full_name [lindex $words 3]] [dict get $reference $name]]
  } else {
    dict set reference $name 0.0
  }
}

# UNITS
# The top-level instance of a pin, through any generate blocks (g_*), with their indices folded. A few registers
# lost their hierarchical names in synthesis (_NNNNNN_), and they are counted apart as unnamed.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set unit {}
  foreach part [split [string map {\\ {}} [get_full_name [$pin instance]]] .] {
    lappend unit [regsub -all {\[[0-9]+\]} $part {[*]}]
    if {![string match g_* $part]} break
  }
  if {[string first . [get_full_name [$pin instance]]] < 0} {
    return unnamed
  }
  return [join $unit .]
}

proc speed {line} {
  puts "SPEED $line"
  puts $::report "SPEED $line"
}

set report [open $out/speed.rpt w]
puts $report [format "%s at %.0f ps in func, SS, %s parasitics, constraints %s" $stage $period $parasitics $::env(READ_SDC)]
puts $report "Port budgets count [join $reference_pins {, }].\n"

# SETUP
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# clk_core at 909 ps and clk_ring at 10 ns have no common period, and every search warns of it once more. The paths
# between them are bounded by set_max_delay alone, so the warning is shown once and then silenced.
suppress_message STA 1010

# FAILING ENDPOINTS
# One path for each endpoint, the worst. The limit only guards the search, and reaching it stops the run.
set endpoint_limit 200000
set failing {}
set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1 -slack_max 0]
if {[llength $path_ends] >= $endpoint_limit} {
  error "$endpoint_limit failing endpoints or more, so endpoint_limit must be raised"
}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set name [get_full_name [$path_end pin]]
  if {$slack < 0 && (![dict exists $failing $name] || $slack < [lindex [dict get $failing $name] 0])} {
    dict set failing $name [list $slack [unit_of [$path_end pin]]]
  }
}

set units {}
set bins {0 0 0 0}
set failing_sum 0.0
dict for {name entry} $failing {
  lassign $entry slack unit
  set failing_sum [expr {$failing_sum + $slack}]
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set units $unit [list 1 $slack $slack]
  }
  set bin [expr {$slack >= -10 ? 0 : $slack >= -25 ? 1 : $slack >= -50 ? 2 : 3}]
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
}

# Every failing endpoint must be in the list, so its sum must be the timer's own total.
if {abs($failing_sum - $tns) > 0.5} {
  error [format "failing endpoints sum to %.1f ps, but the total negative slack is %.1f ps" $failing_sum $tns]
}

speed [format "summary %s %s period_ps %.0f wns_ps %.1f tns_ps %.1f failing %d of %d endpoints" $stage $parasitics \
  $period $wns $tns [dict size $failing] [sta::endpoint_count]]
set ranked {}
dict for {unit entry} $units {
  lappend ranked [list $unit {*}$entry]
}
foreach entry [lsort -real -index 3 $ranked] {
  lassign $entry unit count worst total
  speed [format "unit %-24s failing %5d worst_ps %7.1f tns_ps %9.1f" $unit $count $worst $total]
}
speed [format "histogram 0_to_-10 %d -10_to_-25 %d -25_to_-50 %d below_-50 %d" {*}$bins]

set listing [open $out/failing_endpoints.txt w]
foreach {name entry} [lsort -stride 2 -index {1 0} -real $failing] {
  puts $listing [format "%8.1f  %-24s %s" {*}$entry $name]
}
close $listing

# PORTS
# Each port's worst setup path and the register at its far end. Bus bits are kept for the report and grouped by
# their worst bit for the summary.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_rows {}
set port_groups {}
set port_misses {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend port_rows [list [get_full_name $port] $port input]
  }
}
foreach port [all_outputs] {
  lappend port_rows [list [get_full_name $port] $port output]
}

puts $report "\nPORTS\n"
foreach row [lsort -dictionary -index 0 $port_rows] {
  lassign $row port object direction
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -path_delay max -from $object -sort_by_slack]
  } else {
    set path_ends [find_timing_paths -path_delay max -to $object -sort_by_slack]
  }
  set slack ""
  set register "untimed"
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    if {$direction eq "input"} {
      set register "to [get_full_name [[$path_end pin] instance]]"
    } else {
      set start [get_property $path_end startpoint]
      set register "from [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]"
    }
  }
  puts $report [format "%-18s %-6s %8s  %s" $port $direction [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $register]

  set group [regsub {\[[0-9]+\]$} $port {[*]}]
  if {![dict exists $port_groups $group]} {
    dict set port_groups $group [list $direction $slack $port $register 0 0]
  }
  lassign [dict get $port_groups $group] direction worst bit far bits misses
  incr bits
  if {$slack ne "" && $slack < 0} {
    incr misses
    lappend port_misses [list $object $direction]
  }
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
    set bit $port
    set far $register
  }
  dict set port_groups $group [list $direction $worst $bit $far $bits $misses]
}
dict for {group entry} $port_groups {
  lassign $entry direction worst bit far bits misses
  if {$worst eq ""} {
    speed [format "port %-16s %-6s untimed" $group $direction]
  } else {
    speed [format "port %-16s %-6s slack_ps %7.1f failing %d of %d worst %s %s" $group $direction $worst $misses $bits $bit $far]
  }
}

# WORST PATHS
# The hundred worst endpoints, grouped by the units at both ends. The first path of a group is its worst, and it is
# taken apart at once, because the path objects live only until the next search.
set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
if {![llength $path_ends]} {
  error "no setup paths found"
}
set seen {}
set paths {}
set groups {}
foreach path_end $path_ends {
  set end [$path_end pin]
  if {[dict exists $seen [get_full_name $end]] || [dict size $seen] == 100} continue
  dict set seen [get_full_name $end] 1
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  set group "[unit_of $start] -> [unit_of $end]"
  lappend paths [list $slack $group [get_full_name $start] [get_full_name $end]]
  if {[dict exists $groups $group]} {
    dict set groups $group count [expr {[dict get $groups $group count] + 1}]
    continue
  }

  # Launch and capture
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set launch_arc 0.0
  set external 0.0
  set macro {}
  if {[$start is_top_level_port]} {
    set clock [get_property $path_end startpoint_clock]
    set launch [expr {$clock eq "NULL" ? 0.0 : [dict get $reference [get_name $clock]]}]
    set external [expr {$first - $launch}]
    set from $start
  } else {
    set clock_pin ""
    set edges [[lindex [$start vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set clock_pin [$edge from_pin]
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    if {$clock_pin eq ""} {
      error "[get_full_name $start] starts a path but is no register or macro output"
    }
    set launch [clock_latency $clock_pin $active]
    set launch_arc [expr {$first - $launch}]
    set from [$start instance]
    if {[get_property $from ref_name] eq "fakeregfile_64x64"} {
      lappend macro [format "clock_to_output_ps %.1f" $launch_arc]
    }
  }
  set margin [sta::time_sta_ui [$path_end margin]]
  if {![$end is_top_level_port] && [get_property [$end instance] ref_name] eq "fakeregfile_64x64"} {
    lappend macro [format "setup_ps %.1f" $margin]
  }

  # Cells and nets
  set cell_delay $launch_arc
  set net_delay 0.0
  set buffer_delay 0.0
  set buffers 0
  set holds 0
  set depth 0
  set flavors {L 0 R 0 SL 0}
  set cells [list $from]
  if {![$end is_top_level_port]} {
    lappend cells [$end instance]
  }
  set rows [list [format "  %7.1f %7.1f  %-5s %s%s" [expr {$first - $launch}] $first \
    [expr {[$start is_top_level_port] ? "input" : "cell"}] [get_full_name $start] \
    [expr {[$start is_top_level_port] ? "" : " ([get_property $from ref_name])"}]]]
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - [get_property $previous arrival]}]
    set before [get_property $previous pin]
    if {[$pin is_driver] && ![$pin is_top_level_port] && ![$before is_top_level_port]
        && [$pin instance] eq [$before instance]} {
      set instance [$pin instance]
      set cell_delay [expr {$cell_delay + $delay}]
      incr depth
      lappend cells $instance
      if {[[$instance liberty_cell] is_buffer]} {
        set buffer_delay [expr {$buffer_delay + $delay}]
        incr buffers
        # repair_timing names its hold buffers holdN
        if {[string match hold* [get_full_name $instance]]} {
          incr holds
        }
      }
      lappend rows [format "  %7.1f %7.1f  cell  %s (%s)" $delay $arrival [get_full_name $pin] \
        [get_property $instance ref_name]]
    } else {
      set net_delay [expr {$net_delay + $delay}]
      lappend rows [format "  %7.1f %7.1f  net   %s" $delay $arrival [get_full_name $pin]]
    }
    set previous $point
  }
  foreach cell $cells {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
      dict incr flavors $flavor
    }
  }

  dict set groups $group [dict create count 1 slack $slack start $start end $end from $from launch $launch \
    capture $capture external $external margin $margin skew [expr {[$path_end is_path_delay] ? "" : $capture - $launch}] \
    depth $depth lvt [dict get $flavors L] rvt [dict get $flavors R] slvt [dict get $flavors SL] cell $cell_delay \
    net $net_delay buffers $buffers buffer $buffer_delay holds $holds \
    macro [expr {[llength $macro] ? "macro [join $macro]" : "macro none"}] rows $rows]
}

# CLOCK RECONVERGENCE
# The timer's own report of each group's worst path, with its clock trees, gives the pessimism removed from the
# skew, which the path objects do not carry.
set order {}
dict for {group entry} $groups {
  lappend order [list [dict get $entry slack] $group]
}
set order [lsort -real -index 0 $order]
file delete $out/speed_paths.rpt
foreach item $order {
  set group [lindex $item 1]
  sta::redirect_string_begin
  report_checks -path_delay max -from [dict get $groups $group from] -to [dict get $groups $group end] \
    -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1
  set text [sta::redirect_string_end]
  set crpr 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> crpr
  dict set groups $group crpr $crpr
  set paths_file [open $out/speed_paths.rpt a]
  puts $paths_file "$group\n$text"
  close $paths_file
}
foreach miss $port_misses {
  lassign $miss object direction
  set paths_file [open $out/speed_paths.rpt a]
  puts $paths_file "port [get_full_name $object]"
  close $paths_file
  report_checks -path_delay max [expr {$direction eq "input" ? "-from" : "-to"}] $object -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 >> $out/speed_paths.rpt
}

foreach item $order {
  set group [lindex $item 1]
  dict with groups $group {
    set skew_text [expr {$skew eq "" ? "n/a" : [format %.1f $skew]}]
    speed [format "group %-48s paths %3d worst_ps %7.1f" $group $count $slack]
    speed [format "path %-49s depth %2d lvt %2d rvt %2d slvt %2d cell_ps %6.1f net_ps %5.1f buffers %2d buffer_ps %5.1f skew_ps %s crpr_ps %.1f %s" \
      $group $depth $lvt $rvt $slvt $cell $net $buffers $buffer $skew_text $crpr $macro]
  }
}

puts $report "\nWORST PATHS\n"
foreach entry $paths {
  lassign $entry slack group start end
  puts $report [format "%8.1f  %-48s %s -> %s" $slack $group $start $end]
}

# WORST PATH OF EACH GROUP
# Cell delays include the launching register's clock-to-output arc. A path from a port starts at the SDC's
# reference register, and its external delay is listed apart.
puts $report "\nWORST PATH OF EACH GROUP"
foreach item $order {
  set group [lindex $item 1]
  dict with groups $group {
    set skew_text [expr {$skew eq "" ? "n/a" : [format %.1f $skew]}]
    puts $report [format "\n%s: slack %.1f, %s to %s" $group $slack [get_full_name $start] [get_full_name $end]]
    puts $report [format "  launch latency %.1f, capture latency %.1f, skew %s, reconvergence %.1f, external delay %.1f, check or output margin %.1f" \
      $launch $capture $skew_text $crpr $external $margin]
    puts $report [format "  depth %d, LVT %d, RVT %d, SLVT %d, cells %.1f, nets %.1f, %d buffers %.1f (%d for hold), %s" \
      $depth $lvt $rvt $slvt $cell $net $buffers $buffer $holds $macro]
    puts $report [join $rows \n]
  }
}
close $report
