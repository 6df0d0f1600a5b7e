set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(ECO1_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $::env(ECO1_DEF)
} else {
  read_db $::env(ECO1_ODB)
}

# ROUTER CHECK IN EACH LANE'S WINDOW
# The router's own rule check on a whole database, window by window. It reports some markers on the signed-off
# start database too, which sign-off's routing check passed, so the route is judged by the markers that the start
# database lacks in the same windows. A check of the whole block at once needed more than the machine's 47 GB.
set markers {}
set file [open $::env(ECO1_BOXES)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line lane x1 y1 x2 y2
  set report $::env(ECO1_OUTPUT).lane$lane.rpt
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
  set input [open $report]
  while {[gets $input text] >= 0} {
    set text [string trim $text]
    if {[regexp {^violation type: (.*)$} $text -> rule]} {
      set nets {}
    } elseif {[regexp {^srcs: (.*)$} $text -> sources]} {
      set nets [lsort [lmap source [split $sources " "] {string map {net: {}} $source}]]
    } elseif {[regexp {^bbox = (.*) on Layer (\S+)} $text -> box layer]} {
      lappend markers [list $rule $layer $box $nets]
    }
  }
  close $input
}
close $file
set markers [lsort -unique $markers]
set file [open $::env(ECO1_OUTPUT).txt w]
foreach marker $markers {
  puts $file $marker
}
close $file
if {![info exists ::env(ECO1_BASELINE)]} {
  puts "ECO1 check: [llength $markers] markers in the windows of the start database"
  exit
}

# NEW MARKERS
# A kept net that a new marker names is routed again, with the routed ones, in the next round.
set baseline [dict create]
set file [open $::env(ECO1_BASELINE)]
foreach line [split [string trim [read $file]] \n] {
  dict set baseline $line 1
}
close $file
set routed [dict create]
set file [open $::env(ECO1_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file
set new 0
set named {}
foreach marker $markers {
  if {[dict exists $baseline $marker]} continue
  incr new
  lassign $marker rule layer box nets
  puts "ECO1 check marker: $rule on $layer at $box, nets $nets"
  foreach name $nets {
    if {![dict exists $routed $name] && $name ni {VDD VSS}} {
      lappend named $name
    }
  }
}
set named [lsort -unique $named]
puts "ECO1 check: [llength $markers] markers in the windows, $new not in the start database, [llength $named] kept nets named in them"
set file [open $::env(ECO1_NEXT) w]
puts $file [join [lsort -unique [concat [dict keys $routed] $named]] \n]
close $file
if {$new > 0} {
  exit 3
}
