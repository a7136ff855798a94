# ROOM FOR THE COUNTER PAIR ECO
# Release 1.1's cells near a strip's reply and leaf registers (the region) may
# shift along their row by at most the bound to make room for new cells. Cells
# on paths with less setup slack at slow, or less hold slack at fast, than the
# margins on sign-off's extraction stay, as do the other held kinds that
# flow/shaper_top/eco_room.tcl lists. The placement ranges are in um and rows.
PAIR_ROOM_REGION       ?= 100
PAIR_ROOM_BOUND        ?= 20
PAIR_ROOM_SEARCH       ?= 100
PAIR_ROOM_ROWS         ?= 6
PAIR_ROOM_SETUP_MARGIN ?= 0.6
PAIR_ROOM_HOLD_MARGIN  ?= 0.15
