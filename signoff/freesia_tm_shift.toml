# Freesia-TM sign-off configuration for the shift workload
include = "signoff/freesia_tm_common.toml"
name = "freesia_tm_shift"

# Shift workload
# The shift run's window (random scan data at 25 ns on test_clk, each group
# pulsed in turn) gives the activity, timed in the shift mode. Only the power
# and ir checks are run from this file.
[power]
mode = "shift"
workload = "test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
