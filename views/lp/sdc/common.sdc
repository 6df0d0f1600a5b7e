# Written by make views (flow/views_sdc.tcl, scripts/write_view_sdc.py) from constraints/common.sdc and the routed database.

# CLOCK TREE
# The block is routed, so its clocks are propagated.
set_propagated_clock [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports met_*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT REFERENCE
# Budgets count from the clock pin of one register for every corner, the one whose arrival lies nearest that of the
# register picked at each corner by the mean clock arrival.
# clk_core: within 0.40 ps of the picks (SS u_cordic.gain_y_sum_q[4]_reg/CLK, FF u_cordic.out_magnitude[14]_reg/CLK).
set core_reference [list -clock clk_core -reference_pin [get_pins {u_cordic.out_magnitude[10]_reg/CLK}]]
# clk_ring: within 0.19 ps of the picks (SS u_ring.status_copy_q[61]_reg/CLK, FF u_ring.status_copy_q[66]_reg/CLK).
set ring_reference [list -clock clk_ring -reference_pin [get_pins {u_ring.status_copy_q[65]_reg/CLK}]]

# RING TO CORE AND BACK
# clk_ring and clk_core are asynchronous. Every path between their registers is a handshake request or acknowledge
# into a bit_sync, or data that the sender holds still until the acknowledge returns, so one core period bounds the
# skew between the bits of a transfer and hold is meaningless. The bound names the registers, because scan_en in
# shift is a port timed against both clocks and its 4 ns budget is no crossing.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
# Both reset ports are asynchronous. They assert the reset_sync flops directly and force the ready and valid outputs
# low, and release through two synchronizer stages, so their paths are bounded by one core period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
