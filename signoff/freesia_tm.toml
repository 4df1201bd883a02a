# Freesia-TM sign-off configuration
include = "signoff/freesia_tm_common.toml"

# Traffic workload
# The workload run's steady window (all directions both ways, 64-byte packets,
# scrubbing) gives the activity for power and IR.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
