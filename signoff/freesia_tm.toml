# Freesia-TM sign-off configuration
include = "signoff/freesia_tm_common.toml"

# Traffic workload
# The workload run's steady window (all directions both ways, 64-byte packets,
# scrubbing) gives the activity for power and IR.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Hand-off views
# make handoff writes them from the layout of record into build/handoff, and the copies committed
# in views/ must equal them.
[[rebuilt]]
committed = "views/freesia_tm.lef"
built = "build/handoff/freesia_tm.lef"

[[rebuilt]]
committed = "views/freesia_tm_*.lib"
built = "build/handoff/freesia_tm_*.lib"
