# Sustained workload

# Measure the 8,000 cycles that the bench counts for its throughput figures
[power]
workload = "test=sustained_workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
