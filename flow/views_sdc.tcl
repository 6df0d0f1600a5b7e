# HAND-OFF CONSTRAINTS
# constraints/common.sdc takes each port budget from the mean clock arrival of the layout that it is read on, by a
# procedure that the sign-off command installs (at_mean_arrival). The integrator has no such procedure, so the
# hand-off copy names the register clock pin that the procedure picks on the routed database, with the SS and FF
# corners loaded together (the pin nearest the mean at both), and needs no file outside its own folder.
source $::env(FLOW_DIR)/corners.tcl
set views $::env(VIEWS_DIR)
set sources $::env(VIEWS_SOURCES)
read_db $build/final.odb
foreach {corner process} {slow ss fast ff} {
  read_spef -corner $corner $views/spef/sawfly_met_$process.spef
}
set ::clock_tree_built 1
read_sdc $sources/func.sdc

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# THE PINS THAT THE PROCEDURE PICKED
# Each clock's reference must be one register clock pin, which get_pins finds again by the name written.
set lines {}
foreach {clock variable} {clk_core core_reference clk_ring ring_reference} {
  set picked [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $picked] != 1} {
    error "at_mean_arrival picked [llength $picked] reference pins for $clock, one expected"
  }
  set label [string range [lindex $picked 0] [string length "$clock,"] end]
  set found [get_pins -quiet $label]
  if {[llength $found] != 1 || [get_full_name $found] ne $label} {
    error "get_pins does not find the reference pin $label of $clock again by its name"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [dict get $pins [sta::find_pin $label]]
  set figures {}
  foreach corner {slow fast} process {SS FF} {
    lappend figures "$process mean [ps [dict get $means $corner]] ps, this pin [ps [dict get $pin $corner]] ps"
  }
  lappend lines "# $clock at its [dict size $pins] registers: [join $figures {; }]."
  lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {$label}\]\]"
  puts "VIEWS sdc $clock reference $label ([join $figures {; }])"
}

# THE HAND-OFF COPY
# Only the reference block and the condition on the clock tree differ from constraints/common.sdc; func.sdc and
# shift.sdc are copied as they are. Each replaced text must be found exactly once.
proc replace_once {text old new} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "constraints/common.sdc does not hold this text exactly once:\n$old"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}
set file [open $sources/common.sdc]
set text [read $file]
close $file
set text [replace_once $text \
  "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}" \
  "# The block is routed, so its clocks are propagated.\nset_propagated_clock \[all_clocks\]"]
set text [replace_once $text \
  "source /opt/signoff/sdc.tcl\nset core_reference \[at_mean_arrival clk_core\]\nset ring_reference \[at_mean_arrival clk_ring\]" \
  "# Budgets count from the clock pin of the register nearest each clock's mean arrival at SS and FF.\n[join $lines \n]"]
if {[regexp -line {^\s*source\s} $text] || [string first at_mean_arrival $text] >= 0} {
  error "the hand-off common.sdc still sources a file or calls at_mean_arrival"
}
file mkdir $views/sdc
set file [open $views/sdc/common.sdc w]
puts $file "# Written by make views (flow/views_sdc.tcl) from constraints/common.sdc and the routed database.\n"
puts -nonewline $file $text
close $file
foreach mode {func shift} {
  file copy -force $sources/$mode.sdc $views/sdc/$mode.sdc
}
puts "VIEWS sdc written: func.sdc, shift.sdc and common.sdc"
