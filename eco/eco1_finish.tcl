set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# ROUTED DATABASE
# A route of the touched nets alone comes back as DEF, spliced into the edited database's own DEF. The fallback
# route of every net comes back as a database.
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
check_placement -verbose

# OUTPUTS
write_db $::env(ECO1_OUTPUT).odb
write_def $::env(ECO1_OUTPUT).def
write_verilog $::env(ECO1_OUTPUT).v
