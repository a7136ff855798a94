include = "signoff/shaper_port.toml"

# POWER IN THE BENCH'S WINDOW
# The idle, one-port and full-load ratios take each run's steady window, after
# the configuration that every run starts with. Used only with --only power.
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
