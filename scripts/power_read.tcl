set_thread_count $::env(POWER_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set parasitics $::env(POWER_PARASITICS)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
file mkdir $out
foreach input [list $::env(POWER_DB) $activity $::env(POWER_SDC)] {
  if {![file exists $input]} {
    error "$input is missing"
  }
}

# TYPICAL CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_TT_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(POWER_DB)

# PARASITICS
# A SPEF is read once. Estimated parasitics are taken again after the SDC, because its port budgets count from the
# mean clock arrival of the layout as it stands.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
proc annotate {} {
  switch $::parasitics {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    default {
      if {![file exists $::parasitics]} {
        error "POWER_PARASITICS is $::parasitics, neither a SPEF nor placement or global_routing"
      }
      read_spef $::parasitics
    }
  }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
if {$parasitics in {placement global_routing}} {
  annotate
}

# ACTIVITY
# The sign-off activity is a Tcl file that sets and applies its own table, and the estimate gives the activity of
# each net. The SDC's clocks take the place of the annotation on the free-running clock nets, and pins held by case
# analysis (scan_en, test_mode) count as annotated with no toggles.
switch [file extension $activity] {
  .tcl {
    namespace eval ::so {}
    source $activity
  }
  .tsv {
    # Net activity (name, toggles a second, duty) is given to every pin and input port on the net.
    set nets [dict create]
    set handle [open $activity]
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] net density duty
      dict set nets $net [list $density $duty]
    }
    close $handle
    foreach net [get_nets *] {
      set key [string map {\\ {}} [get_full_name $net]]
      if {![dict exists $nets $key]} continue
      foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}[dict get $nets $key]
      }
    }
    foreach port [all_inputs] {
      set key [get_full_name $port]
      if {[dict exists $nets $key]} {
        sta::set_power_input_port_activity $port {*}[dict get $nets $key]
      }
    }
  }
  default {error "$activity is neither a Tcl activity nor a net activity table"}
}

report_power > $out/report_power.txt

# INSTANCE POWER
# Synthesis leaves combinational cells without hierarchical names, so the loads of each are kept to give it the
# unit that it feeds.
proc name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [name $inst] 1
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\trole\tinternal_w\tswitching_w\tleakage_w"
set origins [dict create]
set logic [open $out/logic_loads.tsv w]
set unannotated [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set inst_name [name $inst]
  set cell [get_property $inst ref_name]
  set role logic
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set role macro
  } else {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set role clock
      }
    }
    if {$role eq "logic" && [dict exists $registers $inst_name]} {
      set role register
    }
  }
  puts $table [join [list $inst_name $cell $role {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
  if {$role eq "logic"} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$pin net] eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
        lappend loads [name [$load instance]]
      }
    }
    puts $logic "$inst_name\t[join [lsort -unique $loads] " "]"
  }
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {user clock constant}} {
      puts $unannotated "[name $pin] $origin"
    }
  }
}
close $table
close $logic
close $unannotated
set table [open $out/annotation.txt w]
dict for {origin count} $origins {
  puts $table "$origin $count"
  puts "POWER activity $origin $count pins"
}
close $table

# CLOCK NETWORK
# Each clock cell is listed with the instance that drives its clock input, so the tree can be rebuilt from the
# root, and with the loads of its output.
proc driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [name [$other instance]]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return [get_full_name $port]
  }
  return ""
}
set table [open $out/clock_cells.tsv w]
puts $table "instance\tcell\tdriver\tloads\tload_cells"
foreach inst [sta::network_leaf_instances] {
  set output ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set output $pin
    }
  }
  if {$output eq ""} continue
  set input ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set input $pin
    }
  }
  set loads {}
  if {[$output net] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects [$output net] -filter "direction == input"] {
      lappend loads "[name [$pin instance]]:[get_property $pin lib_pin_name]"
    }
  }
  puts $table [join [list [name $inst] [get_property $inst ref_name] [expr {$input eq "" ? "" : [driver $input]}] \
    [llength $loads] [join $loads " "]] \t]
}
close $table

# REGISTERS
# A register's output is followed through buffers and inverters to find what it drives. Scan inputs are left out,
# because every scan flop also feeds the next one in its chain.
proc fanout_cells {pin depth} {
  set found {}
  if {[$pin net] eq "NULL" || $depth > 8} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
    set inst [$load instance]
    set lib_cell [$inst liberty_cell]
    if {[get_property $load lib_pin_name] eq "SI"} continue
    if {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      foreach next [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lappend found {*}[fanout_cells $next [expr {$depth + 1}]]
      }
    } else {
      lappend found [get_property $inst ref_name]
    }
  }
  foreach port [get_ports -quiet -of_objects [$pin net]] {
    if {[get_property $port direction] eq "output"} {
      lappend found port:[get_full_name $port]
    }
  }
  return $found
}

# Port registers are found from the functional ports. Clocks, resets and the scan and test controls are left out.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach inst [sta::find_fanout_insts [lmap port $inputs {sta::get_port_pin $port}] 1 1 0 0 0 0] {
  dict set port_registers [name $inst] input
}
foreach inst [sta::find_fanin_insts [lmap port $outputs {sta::get_port_pin $port}] 1 1 0 0 0 0] {
  dict set port_registers [name $inst] output
}

set table [open $out/registers.tsv w]
puts $table "instance\tcell\tclock\tclock_density\tdata_density\toutput_density\tclock_driver\tport\tfanout_cells"
foreach inst [all_registers -cells] {
  set inst_name [name $inst]
  set clock_pin ""
  set clock_density 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set clock_pin $pin
      set clock_density [lindex [get_property $pin activity] 0]
    }
  }
  if {$clock_pin eq ""} {
    error "$inst_name has no clock pin in a clock network"
  }
  set clock [get_property [lindex [get_property $clock_pin clocks] 0] full_name]
  set data_density 0
  set data_pin [get_pins -quiet [get_full_name $inst]/D]
  if {[llength $data_pin] == 1} {
    set data_density [lindex [get_property $data_pin activity] 0]
  }
  set output_density 0
  set cells {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set output_density [expr {max($output_density, [lindex [get_property $pin activity] 0])}]
    lappend cells {*}[fanout_cells $pin 0]
  }
  set port ""
  if {[dict exists $port_registers $inst_name]} {
    set port [dict get $port_registers $inst_name]
  }
  puts $table [join [list $inst_name [get_property $inst ref_name] $clock $clock_density $data_density \
    $output_density [driver $clock_pin] $port [join [lsort -unique $cells] " "]] \t]
}
close $table

# CLOCK SLEW
# Latest transition at every register and macro clock pin. The first Liberty read sets the time unit to ps.
set table [open $out/clock_slew.tsv w]
puts $table "pin\tslew_ps"
foreach pin [all_registers -clock_pins] {
  puts $table "[name $pin]\t[get_property $pin slew_max]"
}
close $table

set clock_density [lindex [get_property [get_ports clk_core] activity] 0]
set table [open $out/clock_port.txt w]
puts $table $clock_density
close $table
puts "POWER clk_core density $clock_density"
puts "POWER done"
