# SETTINGS OF THE COUNTER PAIR ECO
# New loads of a register that release 1.1 put behind hold delay cells are
# taken in front of them (1) or behind them (0).
PAIR_TAP_AHEAD         ?= 0
# The timing stage takes a fine trim stage out of a release 1.1 group that the
# ECO's coupling made later than the partitions' earliest register plus the
# skew target less the guard (ns), where setup into the group keeps the goal
# and hold out of it keeps the goal with the stage's delay at fast taken as
# the share of its delay at slow.
PAIR_SKEW_TARGET       ?= 0.25
PAIR_SKEW_GUARD        ?= 0.0
PAIR_SETUP_GOAL        ?= 0.483
PAIR_HOLD_GOAL         ?= 0.078
PAIR_HOLD_SHARE        ?= 0.5
# A fine stage takes out about this much at slow on sign-off's extraction
# (0.10 to 0.12 ns in the trials), less than its nominal step.
PAIR_FINE_DELAY        ?= 0.1
