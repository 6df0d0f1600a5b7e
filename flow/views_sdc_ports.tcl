# PORT TIMING UNDER ONE SDC
# One corner loaded, derates and uncertainty on, as sign-off times the block.
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set process $::env(VIEWS_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower $process]

source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The hand-off SDC is read as the integrator reads it, on the netlist view, and constraints/ on the database.
if {[info exists ::env(VIEWS_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $::env(VIEWS_NETLIST)
  link_design sawfly_met
} else {
  read_db $build/final.odb
}

# Loads set after the first read need the parasitics read again.
set spef $views/spef/sawfly_met_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Inputs give the worst slack of the paths from them, outputs of the paths to them, for each edge at the port and
# each side. A port with no such path is written as none.
set table [open $::env(VIEWS_TABLE) w]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  incr ports
  foreach edge {rise fall} {
    set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    foreach side {max min} {
      set end [lindex [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] 0]
      set slack [expr {$end eq "" ? "none" : [ps [$end slack]]}]
      puts $table "$name\t$direction\t$edge\t$side\t$slack"
    }
  }
}
close $table
puts "VIEWS port slack $process [file tail $::env(VIEWS_SDC)] [file dirname $::env(VIEWS_SDC)]: $ports ports"
