source $::env(FLOW_DIR)/load.tcl
read_db $build/resize.odb

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/detail_place.odb
