set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set process $::env(VIEWS_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower $process]

# ONE CORNER
# write_timing_model takes every arc from the corners loaded in the session, so each corner gets a session of its
# own. With both loaded the FF model would carry the SS clock-to-output and hide hold misses at the top.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/final.odb

# PARASITICS
# ASAP7 ships one set of extraction rules, so the SS and FF files hold the same values.
file mkdir $views/spef
set spef $views/spef/sawfly_met_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The port references are picked from the extracted clock arrivals, and loads set after the first read need the
# parasitics read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

# TIMING MODEL
file mkdir $views/liberty
set model $views/liberty/sawfly_met_$corner.lib
write_timing_model -library_name sawfly_met_$corner -cell_name sawfly_met $model

# SUPPLY PINS AND COMMENT
# write_timing_model lists VDD and VSS as signal inputs. They become supply pins, so that the top does not take
# them for logic ports.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "no nominal voltage in $model"
}
set supplies 0
foreach {pin type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub "pin\\(\"$pin\"\\) \{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\}" $text \
    "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}" text]
}
if {$supplies != 2} {
  error "found $supplies of the two supply pins in $model"
}
set note "Written by make views (flow/views_corner.tcl) from the routed database. Register-file timing rests on a typical-only view, so arcs through the register files are estimates."
regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
set file [open $model w]
puts -nonewline $file $text
close $file
puts "VIEWS liberty $corner [file size $model] bytes, spef [file size $spef] bytes"

# EARLY CLOCK-TO-OUTPUT
# The model holds the latest clock-to-output of each output. A hold check at the top needs the earliest, so the
# latest and earliest arrival and transition at each output are measured here, as the model is written (no
# derates, no uncertainty, the scan outputs' false path dropped), with no load and with each load of the model's
# tables. scripts/write_early_model.py takes the difference off the model's tables to write the early model.
set indices [lsort -unique [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\)} $text]]
set loads {}
foreach table $indices {
  regexp {index_1\("([^"]*)"\)} $table -> values
  lappend loads [join [lmap value [split $values ,] {string trim $value}] " "]
}
set loads [lsort -unique $loads]
if {[llength $loads] != 1} {
  error "the output tables of $model have [llength $loads] load indices, one expected"
}
set loads [concat 0 [lindex $loads 0]]
unset_timing_derate
unset_path_exceptions -to [get_ports scan_out*]
set outputs [get_ports -filter "direction == output" *]
proc ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}
set spread [open $views/liberty/spread_$corner.tsv w]
foreach load $loads {
  set_load $load $outputs
  foreach port $outputs {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set figures {}
      foreach side {max min} {
        set end [lindex [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] 0]
        if {$end eq "" || [$end target_clk] eq "NULL"} {
          break
        }
        set start [get_full_name [[[$end path] start_path] pin]]
        if {[string first / $start] < 0} {
          error "the $side path to [get_full_name $port] starts at the port $start, not at a register"
        }
        lappend figures [sta::get_full_name [sta::get_property $end startpoint_clock]] \
          [ps [$end data_arrival_time]] [ps [$vertex slew $edge $side]]
      }
      if {[llength $figures] == 6} {
        puts $spread [join [concat [get_full_name $port] $edge $load $figures] \t]
      }
    }
  }
}
close $spread
puts "VIEWS early clock-to-output $corner at [llength $loads] loads for [llength $outputs] outputs"
