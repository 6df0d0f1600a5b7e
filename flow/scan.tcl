source $::env(FLOW_DIR)/load.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with the same name and the same D, CLK and QN
# nets, and SE on scan_en. The reset synchronizer flops have no scan twin and stay as they are. SI is connected when
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    [$inst findITerm $term] disconnect
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "SCAN swapped $swapped flops"

global_connect

write_db $build/scan.odb
