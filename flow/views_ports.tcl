set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set process $::env(VIEWS_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower $process]

# ONE CORNER
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_${process}_nldm] $group]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/final.odb

# FLAT ROUTED DESIGN
set spef $views/spef/sawfly_met_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

# AS THE MODEL IS WRITTEN
# write_timing_model leaves out derates and uncertainty, so the flat figures are taken without them too. A figure
# below is counted from the port's own arrival and the capture clock's latency, so the port budgets drop out.
unset_timing_derate

# The model keeps a clock-to-output for scan_out, which func declares a false path, so that exception is dropped.
unset_path_exceptions -to [get_ports scan_out*]

set figures [open $views/check/ports_$corner.tsv w]
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc worst {side edge direction port} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  return [lindex [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
}

# The worst path of every endpoint that an input edge reaches, in order of slack.
proc endpoints {side edge port} {
  return [sta::find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1]
}

# PORT FIGURES
# Inputs give the setup and hold that the model's constraint arcs hold, outputs the latest arrival after the
# launching edge at time 0, which is the model's clock-to-output at the port's load, and the earliest, which is the
# early model's. The asynchronous resets end on their set_max_delay bound, which no constraint arc of a model can
# state, so where their worst path has no capture clock they are only listed.
# A constraint arc is counted from the capture clock, so an input's figure is the largest requirement over every
# clocked endpoint that the edge reaches, each endpoint with its own clock latency. The path of least slack gives
# the same figure wherever the slack counts that latency. Under set_max_delay -ignore_clock_latency it does not: the
# reset release of the 1.1 GHz grade reaches six synchronizers whose latencies differ by 15 ps, and the path of least
# slack is not the one of the largest requirement.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $figures "port\t$name\t$direction"
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach {side kind} {max setup min hold} {
        set end [worst $side $edge $direction $port]
        if {$end eq ""} {
          continue
        }
        set start [[$end path] start_path]
        if {[get_full_name [$start pin]] ne $name} {
          error "$kind path from $name starts at [get_full_name [$start pin]]"
        }
        set inside [expr {[$end data_arrival_time] - [$start arrival]}]
        if {[$end target_clk] eq "NULL"} {
          puts $figures "bounded\t$name\t$edge\t$side\t[ps $inside]\t[$end check_role]"
        }
        set found ""
        foreach end [endpoints $side $edge $port] {
          if {[$end target_clk] eq "NULL"} {
            continue
          }
          set start [[$end path] start_path]
          if {[get_full_name [$start pin]] ne $name} {
            error "$kind path from $name starts at [get_full_name [$start pin]]"
          }
          set inside [expr {[$end data_arrival_time] - [$start arrival]}]
          set latency [$end target_clk_delay]
          if {$kind eq "setup"} {
            set value [expr {$inside - $latency + [$end margin]}]
          } else {
            set value [expr {$latency + [$end margin] - $inside}]
          }
          set clock [sta::get_full_name [$end target_clk]]
          if {$found ne "" && [lindex $found 0] ne $clock} {
            error "$kind paths from $name $edge end on clocks [lindex $found 0] and $clock"
          }
          if {$found eq "" || $value > [lindex $found 1]} {
            set found [list $clock $value [$end check_role]]
          }
        }
        if {$found ne ""} {
          lassign $found clock value role
          puts $figures "$kind\t$name\t$edge\t$clock\t[ps $value]\t$role"
        }
      }
    } else {
      set end [worst max $edge $direction $port]
      if {$end eq ""} {
        continue
      }
      set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
      set clock [sta::get_full_name [sta::get_property $end startpoint_clock]]
      puts $figures "output\t$name\t$edge\t$clock\t[ps [$end data_arrival_time]]\t[format %.3f $load]"
      # The earliest arrival, which the early (hold) model holds.
      set end [worst min $edge $direction $port]
      if {$end ne "" && [$end target_clk] ne "NULL"} {
        set clock [sta::get_full_name [sta::get_property $end startpoint_clock]]
        puts $figures "early\t$name\t$edge\t$clock\t[ps [$end data_arrival_time]]\t[format %.3f $load]"
      }
    }
  }
}
close $figures
puts "VIEWS port figures $corner written"
