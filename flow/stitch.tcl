source $::env(FLOW_DIR)/load.tcl
read_db $build/global_place.odb

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# CHAIN UNITS
# A synchronizer's first stage is followed by its second stage, so no chain ends on a first stage and the first
# stage feeds nothing but the second. The reset synchronizer flops have no scan twin and are not in a chain.
set core_units {}
set ring_units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *.stage2_q_reg $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {^(.*\.)stage1_q_reg$} $name -> prefix]} {
    set second [$block findInst ${prefix}stage2_q_reg]
    if {$second eq "NULL"} {
      error "synchronizer stage $name has no second stage"
    }
    lappend unit $second
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $clock {
    clk_core {lappend core_units [list $x $y $unit]}
    clk_ring {lappend ring_units [list $x $y $unit]}
    default {error "flop $name has no traceable clock"}
  }
}

# ORDER BY LOCATION
# Bands ten rows high, walked in the given vertical direction, each band in the opposite x direction to the last.
proc serpentine {units downward} {
  set band 2700
  array set bands {}
  foreach unit $units {
    lappend bands([expr {[lindex $unit 1] / $band}]) $unit
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [array names bands]] {
    set sorted [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] $bands($key)]
    foreach unit $sorted {
      lappend order {*}[lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Chains 0 to 7 take eighths of the core flops from west to east. Each runs down the west half of its strip and
# back up the east half, so that it starts and ends at the north edge beside its scan pins.
set core_units [lsort -integer -index 0 $core_units]
set count [llength $core_units]
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lrange $core_units [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set half [expr {[llength $strip] / 2}]
  set chains($chain) [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $strip $half end] 0]]
}
set chains(8) [serpentine $ring_units 1]

# STITCH
# SDFH has only an inverted output, so each chain inverts at every flop and the test patterns allow for it.
# The tied-low output that synthesis left on a scan port can be a tie cell behind buffers, so the whole
# cone that drives nothing once the port moves is removed, or the netlist keeps a second driver on the port.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers $iterm
  }
  if {[llength $drivers] != 1} {
    return
  }
  set inst [[lindex $drivers 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc take_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  remove_unloaded $old
}

set order [open $build/scan_chains.txt w]
for {set chain 0} {$chain <= 8} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
    }
    set previous [$output getNet]
    puts $order [format "%d\t%d\t%s" $chain $position [string map {\\ ""} [$inst getName]]]
    incr position
  }
  take_port scan_out\[$chain\] $previous
  puts "CHAIN $chain [llength $chains($chain)] flops"
}
close $order

write_db $build/stitch.odb
