set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_INPUT)

# EXTRACTION
# OpenRCX rewrites every wire of the block in its own order, which the detailed router then reads as shorts, stubs
# and notches on every kept net. This session therefore writes the parasitics and never the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
