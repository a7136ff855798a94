include = "signoff/shaper_top.toml"

# POWER IN THE BENCH'S WINDOW
# As for the partition. Each copy counts at a fixed 1 mW here, since its
# power comes from the partition's own run of the same bench test.
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
macro_mw.shaper_port = 1.0
