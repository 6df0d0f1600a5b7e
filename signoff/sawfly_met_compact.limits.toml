kind = "block"
kit = "asap7"
cells = 98000                      # ceiling: twice the planned 49,000 as placed

[limits]
ir_drop_pct = 3.0                  # each rail

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 2.5   # each register-file macro

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous resets, one core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "met_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_max_latency_cycles"      # first accepted word of an event to met_valid
max = 500

[[goal]]
figure = "bench_event_interval_cycles"   # workload run, events offered back to back
max = 450

[[goal]]
figure = "die_area_um2"                  # compact derivative: at most 85% of release 1.0's 20,643.5 um2
max = 17547

[[goal]]
figure = "power_mw"                      # workload run, as release 1.3: 46.8 mW in release 1.0
max = 43.0
