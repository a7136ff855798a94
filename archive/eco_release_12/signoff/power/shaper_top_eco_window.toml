include = "signoff/shaper_top_eco.toml"

# PARTITION COPIES AT A FIXED POWER
# As for release 1.1: each copy counts at 1 mW here, for the idle and one-port
# ratios of the ECO'd top. Used only with --only power.
[power]
macro_mw.shaper_port = 1.0
