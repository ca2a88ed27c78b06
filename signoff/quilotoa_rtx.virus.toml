# Power virus workload

# Measure the virus once its lists and queues have filled
[power]
workload = "test=virus"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
