source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)

# CONSTRAINTS THAT MATCH NOTHING
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::redirectStringEnd]
set unmatched [regexp -all -line {not found|no valid objects} $sdc_log]

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set unconstrained [regexp -all -line {unconstrained endpoint|unclocked|no clock|multiple clocks|combinational loop|generated clock} $setup_log]

# SUPPLIES
# At global placement the cells are not on their rows yet, so only the grid itself is checked here. The floorplan
# check holds every cell's supply pins to their nets.
set unconnected 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "CONSTRAINTS $net: $message"
    incr unconnected
  }
}

puts $sdc_log
puts $setup_log
puts "CONSTRAINTS [file tail $::env(CHECK_SDC)]: $unmatched warnings of names matching nothing, $unconstrained check_setup warnings, $unconnected supply nets failing"
if {$unmatched + $unconstrained + $unconnected > 0} {
  exit 1
}
