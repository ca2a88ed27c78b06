# Quilotoa-RTX 950 MHz grade limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
# 3% per rail at 1.2 times the virus workload's power. Static drop is linear in current, so the run's own power gets 3 / 1.2.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock at 950 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

# Register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets keep their share of the core period (590, 530, 470 and 530 ps at 1.176 ns)

# NACK records
[[timing.port]]
name = "nack_*"
modes = ["func"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]

# Trimmed-packet notices
[[timing.port]]
name = "trim_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Retransmit bursts
[[timing.port]]
name = "burst_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

# Window updates
[[timing.port]]
name = "window_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload throughput
[[goal]]
figure = "bench_min_sustained_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_sustained_bursts_per_kcycle"
min = 500

# First burst of a NACK to an idle connection
[[goal]]
figure = "bench_max_first_burst_cycles"
max = 16

# Outline fixed at RTL freeze from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34911
