source $::env(FLOW_DIR)/corners.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M2-M7

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks from the timing as it
# stands, so the estimate goes in before the constraints and again once the clock nets are known.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_wns
report_tns

# ELECTRICAL REPAIR
# Routed slews came out up to 1.55 times the placement estimate on ordinary nets, and FF loads are 15% above SS, so
# slew and capacitance are repaired to 65% and 80% of their limits. Nets of over 40 loads are split, because their
# far pins reached 2.9 times the estimated slew once routed.
set_max_fanout 40 [current_design]
repair_design -slew_margin 35 -cap_margin 20

# SETUP AT SS
# The placement estimate read setup 8 ps better than extraction at the median and 15 ps at the upper quartile. The
# repair stops at its margin, and the shift repair and legalization after it cost a few picoseconds, so the margin
# is 20 to leave 15 at the routing gate.
repair_timing -setup -setup_margin 20 -repair_tns 100
report_wns
report_tns

# HOLD AT SS AND FF
# Endpoints estimated 10 to 25 ps from a hold miss read up to 14 ps worse once extracted, and the fast corner loses
# 3 ps more in a session with both corners, so hold is repaired to 20 ps.
# Without a setup margin the hold repair spends setup slack. On the revision's first placement a hold buffer at the
# D pin of a link receiver's entry register took the worst path from +15 to +4.8 ps, so it keeps the margin above.
repair_timing -hold -hold_margin 20 -setup_margin 20
report_worst_slack -min
report_wns
global_connect

write_db $build/repair_func.odb
