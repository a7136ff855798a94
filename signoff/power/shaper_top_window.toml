include = "signoff/shaper_top.toml"

# PARTITION COPIES AT A FIXED POWER
# For the idle and one-port ratios each copy counts at 1 mW here, and its
# power comes from the partition's own run of the same bench test. Used only
# with --only power.
[power]
macro_mw.shaper_port = 1.0
