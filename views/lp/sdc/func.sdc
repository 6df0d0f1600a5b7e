# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# TEST CONTROLS
# test_mode is static on the tester and only bypasses the reset synchronizers, so it is held at its functional value.
set_case_analysis 0 [get_ports test_mode]
# Functional mode times capture alone, with the scan multiplexers and clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# LINKS
set link_inputs [get_ports {link*_valid link*_data[*]}]
set_input_delay {*}$core_reference -max 450 $link_inputs
set_input_delay {*}$core_reference -min 0 $link_inputs
set_output_delay {*}$core_reference -max 450 [get_ports link*_ready]
set_output_delay {*}$core_reference -min 0 [get_ports link*_ready]

# MET
set_output_delay {*}$core_reference -max 550 [get_ports met_*]
set_output_delay {*}$core_reference -min 0 [get_ports met_*]

# CONFIGURATION RING
set_input_delay {*}$ring_reference -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# SCAN
# Scan data is captured only while shifting, which shift mode times. scan_en is held at 0 above, but SDFH keeps an
# unconditional setup arc on SI, so scan_in is held at 0 as well and no path starts from it.
set_case_analysis 0 [get_ports scan_in*]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$ring_reference -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[8]}]
# Each chain end is also the output of a functional register, and the port is read only while shifting.
set_false_path -to [get_ports scan_out*]
