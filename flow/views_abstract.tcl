set views $::env(VIEWS_DIR)
read_db $::env(FLOW_BUILD)/final.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

proc rect {box} {
  global die
  return "RECT [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]]\
    [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]] ;"
}

# LEF ABSTRACT
# Every pin keeps the shapes, layer and edge that it was routed with. Signals stop at M7, and the M8 mesh lies
# under the M9 supply pins, so M1 to M8 are closed over the whole block and the top reaches the supplies on M9.
# The keep-out is closed on M9 as well, so that no layer of the top crosses it.
file mkdir $views/lef
set lef [open $views/lef/sawfly_met.lef w]
puts $lef "# Written by make views (flow/views_abstract.tcl) from the routed database.\n"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO sawfly_met"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN sawfly_met 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set terms {}
foreach term [$block getBTerms] {
  lappend terms [list [$term getName] $term]
}
foreach entry [lsort -dictionary -index 0 $terms] {
  lassign $entry name term
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE [$term getSigType] ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    set layer ""
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} {
        set layer [[$box getTechLayer] getName]
        puts $lef "      LAYER $layer ;"
      }
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $die]"
}
puts $lef "    LAYER M9 ;"
foreach keepout [$block getBlockages] {
  puts $lef "      [rect [$keepout getBBox]]"
}
puts $lef "  END"
puts $lef "END sawfly_met\n\nEND LIBRARY"
close $lef

# NETLISTS
# Fill and tap cells carry no signal and no device that LVS compares, so both netlists leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $views/netlist
write_verilog -remove_cells $physical $views/netlist/sawfly_met.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/netlist/sawfly_met_pg.v

puts "VIEWS lef [llength $terms] pins, netlists without [llength $physical] physical cell masters"

# FLOORPLAN FOR THE COLUMN PLACEMENT
# The column script finds the keep-out, the rows and the fixed taps and end caps, and places the named registers
# among them. Macros, taps and pins keep their places, every other cell is left unplaced and fill is removed.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus NONE
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $views/placement
write_def $views/placement/floorplan.def
