source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# STATE BEFORE THE EDIT
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The edit, the placement and the incremental global route are one step, so that the changed nets leave with
# guides for the detailed router.
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# CONES OF THE NEW WINDOW COMPARE
# One line per gate of the resynthesised netlist: lane, gate number, master, output pin and its inputs, each from an
# earlier gate or a register pin. Buffers that synthesis left in the cone carry no function and are skipped.
set cones [dict create]
set file [open $::env(ECO1_CONES)]
while {[gets $file line] >= 0} {
  lassign $line lane number master output inputs
  dict set cones $lane $number [list $master $output $inputs]
}
close $file

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]}
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The register behind a net, through repair buffers, or "" for any other driver.
proc source_register {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Function signature of a gate: its kind, and the signatures of its inputs, sorted within each group of
# interchangeable pins, so that pins swapped by the repair stages still match.
proc kind {master} {
  regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master {} kind
  return $kind
}

proc pin_group {kind pin} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]} $kind]} {
    return "*"
  }
  regsub {[0-9]+$} $pin {} group
  return $group
}

proc signature {kind inputs} {
  set groups [dict create]
  foreach {pin source} $inputs {
    dict lappend groups [pin_group $kind $pin] $source
  }
  set text $kind
  foreach group [lsort [dict keys $groups]] {
    append text "($group:[join [lsort [dict get $groups $group]] ,])"
  }
  return $text
}

set units [$block getDbUnitsPerMicron]
set removed {}
set added {}
set changed_nets {}
foreach lane [lsort -integer [dict keys $cones]] {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set root [$block findNet "$prefix.in_window"]
  set live [$block findInst "$prefix.log_d_live_q_reg"]
  if {$root eq "NULL" || $live eq "NULL"} {
    puts "ECO1 lane $lane: no window net or live register"
    exit 1
  }

  # OLD CONE
  # Every gate from the window net back to the registers, and of those the gates that feed nothing else.
  set cone {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set iterm [driver $net]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    if {[is_register $inst] || [lsearch -exact $cone $inst] >= 0} continue
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  set own [list $live]
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $cone {
      if {[lsearch -exact $own $inst] >= 0} continue
      set net [output_net $inst]
      set inside [expr {[llength [$net getBTerms]] == 0}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $own [$load getInst]] < 0} {
          set inside 0
        }
      }
      if {$inside} {
        lappend own $inst
        set grown 1
      }
    }
  }
  set own [lrange $own 1 end]

  # Signatures of the old gates, and the net at which the old cone read each register.
  set read_at [dict create]
  set old_signature [dict create]
  set pending $own
  while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
      set inputs {}
      set ready 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set source [driver $net]
        if {$source ne "" && [lsearch -exact $own [$source getInst]] >= 0} {
          if {![dict exists $old_signature [[$source getInst] getName]]} {
            set ready 0
            break
          }
          lappend inputs [[$input getMTerm] getName] [dict get $old_signature [[$source getInst] getName]]
          continue
        }
        set register [source_register $net]
        if {$register eq ""} {
          set register "net:[$net getName]"
        } elseif {![dict exists $read_at $register]} {
          dict set read_at $register $net
        }
        lappend inputs [[$input getMTerm] getName] $register
      }
      if {$ready} {
        dict set old_signature [$inst getName] [signature [kind [[$inst getMaster] getName]] $inputs]
      } else {
        lappend waiting $inst
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      puts "ECO1 lane $lane: the old cone has a loop"
      exit 1
    }
    set pending $waiting
  }
  set by_signature [dict create]
  dict for {name text} $old_signature {
    dict set by_signature $text $name
  }

  # NEW CONE
  # A new gate whose signature an old gate has is that old gate, kept as it is. The others are created.
  set lane_gates [dict get $cones $lane]
  set new_signature [dict create]
  set new_net [dict create]
  set kept {}
  set created {}
  set last [lindex [lsort -integer [dict keys $lane_gates]] end]
  while {[string match BUFx* [lindex [dict get $lane_gates $last] 0]]} {
    set last [lindex [lindex [lindex [dict get $lane_gates $last] 2] 0] 2]
  }
  foreach number [lsort -integer [dict keys $lane_gates]] {
    if {$number > $last} break
    lassign [dict get $lane_gates $number] master output inputs
    set pins {}
    set sources {}
    foreach input $inputs {
      lassign $input pin from reference
      if {$from eq "gate"} {
        lappend pins $pin [dict get $new_signature $reference]
        lappend sources $pin [list gate $reference]
      } else {
        lassign [split $reference /] register register_pin
        set register "[db_name $register]/$register_pin"
        lappend pins $pin $register
        lappend sources $pin [list register $register]
      }
    }
    if {[string match BUFx* $master]} {
      dict set new_signature $number [lindex $pins 1]
      dict set new_net $number [lindex $sources 1]
      continue
    }
    set text [signature [kind $master] $pins]
    dict set new_signature $number $text
    if {$number != $last && [dict exists $by_signature $text]} {
      set inst [$block findInst [dict get $by_signature $text]]
      lappend kept [$inst getName]
      dict set new_net $number [list net [output_net $inst]]
      continue
    }
    lappend created [list $number $master $output $sources]
    dict set new_net $number [list created $number]
  }

  # EDIT
  # New gates are placed where the removed ones were, so that they sit inside their lane.
  set x 0
  set y 0
  set gone {}
  foreach inst $own {
    if {[lsearch -exact $kept [$inst getName]] >= 0} continue
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    lappend gone $inst
  }
  set site [expr {round(0.054 * $units)}]
  set row [expr {round(0.270 * $units)}]
  set x [expr {round(double($x) / [llength $gone] / $site) * $site}]
  set y [expr {round(double($y) / [llength $gone] / $row) * $row}]

  set instances [dict create]
  foreach gate $created {
    lassign $gate number master output sources
    set name "eco1_lane${lane}_window_$number"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set instances $number $inst
    lappend added $name
    if {$number == $last} {
      [driver $root] disconnect
      [$inst findITerm $output] connect $root
    } else {
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm $output] connect $net
    }
  }
  proc resolve {source} {
    upvar instances instances new_net new_net block block read_at read_at
    lassign $source from reference
    switch $from {
      net {return $reference}
      created {return [output_net [dict get $instances $reference]]}
      gate {return [resolve [dict get $new_net $reference]]}
      register {
        if {[dict exists $read_at $reference]} {
          return [dict get $read_at $reference]
        }
        lassign [split $reference /] register pin
        return [[[$block findInst $register] findITerm $pin] getNet]
      }
    }
  }
  foreach gate $created {
    lassign $gate number master output sources
    set inst [dict get $instances $number]
    foreach {pin source} $sources {
      [$inst findITerm $pin] connect [resolve $source]
    }
  }

  foreach inst $gone {
    set net [output_net $inst]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "ECO1 lane $lane: old cone [llength $cone] gates, [llength $own] of its own, [llength $kept] kept,\
    [llength $gone] removed, [llength $created] added at ([expr {$x / double($units)}], [expr {$y / double($units)}])"
}

# PLACEMENT OF THE NEW GATES
# Every cell of the start database is locked, so that only the new gates move to free sites.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach name $added {
  set inst [$block findInst $name]
  puts "ECO1 placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# TOUCHED NETS
# A net whose pins changed loses its wire, and the incremental global route gives it new guides.
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO1 [llength $removed] gates removed, [llength $added] added, [llength $touched] nets touched"

# START CELLS MOVED OR REMOVED
# Fillers are left out here, since the placer fills each row again after the edit.
set moved {}
dict for {name place} $places_before {
  if {[string match FILLER_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  puts "ECO1 start cells moved: $moved"
  exit 1
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set fillers {}
dict for {name place} $places_before {
  if {![string match FILLER_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    lappend fillers $name
  }
}
puts "ECO1 [llength $fillers] fillers of the start database removed or changed"

# LISTS
proc write_list {path names} {
  set file [open $path w]
  puts $file [join $names \n]
  close $file
}
write_list $::env(ECO1_OUTPUT).removed [concat $removed $fillers]
write_list $::env(ECO1_OUTPUT).added $added
write_list $::env(ECO1_OUTPUT).nets $touched

# CHECK WINDOWS
# One box a lane around its new gates, 5 um on every side, in which the route is checked against the start database.
set margin [expr {5 * $units}]
set boxes [dict create]
foreach name $added {
  regexp {^eco1_lane([0-9]+)_} $name -> lane
  set outline [[$block findInst $name] getBBox]
  set box [list [expr {[$outline xMin] - $margin}] [expr {[$outline yMin] - $margin}] \
    [expr {[$outline xMax] + $margin}] [expr {[$outline yMax] + $margin}]]
  if {[dict exists $boxes $lane]} {
    lassign [dict get $boxes $lane] x1 y1 x2 y2
    lassign $box a1 b1 a2 b2
    set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
  }
  dict set boxes $lane $box
}
write_list $::env(ECO1_OUTPUT).boxes [lmap lane [lsort -integer [dict keys $boxes]] {list $lane {*}[dict get $boxes $lane]}]

# TIMING OF THE TOUCHED LOGIC
# Placement estimates, as the repair stages read them, against their margins of doc/floorplan.rst.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set through [get_nets [lmap name $touched {string map {\\ {}} $name}]]
report_checks -through $through -path_delay max -corner slow -format end -group_path_count 10
report_checks -through $through -path_delay min -corner fast -format end -group_path_count 10
report_checks -through $through -path_delay max -corner slow
report_checks -through $through -path_delay min -corner fast

write_db $::env(ECO1_OUTPUT)
write_def [file rootname $::env(ECO1_OUTPUT)].def
