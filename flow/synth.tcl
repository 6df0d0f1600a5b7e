source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# The sources are read again here, not from the canonical RTLIL, because its clean-up inside each module renames
# registers after the ports that they drive.
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER NAMES
# A flop takes its name from the net it drives. Register variables end in _q, so those nets are kept until the flops
# are named, which makes them win over other names of the same net once the design is flat. The keep is taken off
# again before mapping, so that no cell is left driving one of these nets alone.
setattr -set keep 1 w:*_q

# REGISTER COPIES
# The distribution registers are equal copies, one for each lane group, that split the broadcast fanout. The stage
# control of each lane is equal in every lane of a group, and one merged copy would drive the accumulators of four
# lanes. Keep them from being merged.
setattr -set keep 1 c:*dist_q*
setattr -set keep 1 */c:*stage_valid_q* */c:*stage_first_q* */c:*stage_last_q* */c:*sum_valid_q*

# GENERIC SYNTHESIS
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -extra-map $kogge_stone {*}$::env(SYNTH_ARGS)
chformal -remove
delete {t:$print}

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg {t:$*DFF*} {t:$*DLATCH*}
setattr -unset keep w:*
opt -purge

# FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# CELL MAPPING
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# CELL COUNTS
# Kit cells by threshold voltage, and flops, for the SLVT share and the outline.
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list t:$pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set counts [open $::env(REPORTS_DIR)/synth_counts.txt w]
set cells [count_cells *_ASAP7_75t_*]
puts $counts "cells $cells"
foreach flavor {L R SL} {
  set share [count_cells *_ASAP7_75t_$flavor]
  puts $counts [format "cells_%s %d %.1f%%" $flavor $share [expr {100.0 * $share / $cells}]]
}
puts $counts "flops [count_cells DFF*_ASAP7_75t_*]"
puts $counts "clock_gates [count_cells ICG*_ASAP7_75t_*]"
puts $counts "macros [count_cells fakeregfile_64x64]"
close $counts

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
