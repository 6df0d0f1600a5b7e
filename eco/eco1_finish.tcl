set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO1_ODB)
check_placement -verbose

# OUTPUTS
write_db $::env(ECO1_OUTPUT).odb
write_def $::env(ECO1_OUTPUT).def
write_verilog $::env(ECO1_OUTPUT).v
