export DESIGN_NAME = shaper_port
export PLATFORM    = ihp-sg13g2

flow_dir   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
common_dir := $(abspath $(flow_dir)/../common)
sram_dir   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams      := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# MACROS
export ADDITIONAL_LEFS      = $(foreach m,$(srams),$(sram_dir)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(srams),$(sram_dir)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(srams),$(sram_dir)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# Outline and margins are derived in the floorplan note.
export DIE_AREA  = 0 0 1858.56 1020.60
export CORE_AREA = 4.80 3.78 1853.76 1016.82
export MAKE_TRACKS   = $(common_dir)/tracks.tcl
export LAYER_PARASITICS_FILE = $(common_dir)/layer_parasitics.tcl
export FASTROUTE_TCL = $(common_dir)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(common_dir)/scan_swap.tcl

# MACRO PLACEMENT
# Halo is x then y. The y halo is the keep-out in front of the SRAM pin edges.
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export MACRO_PLACE_HALO    = 10 20
export SRAM_SIDE_MARGIN    = 80
export TAPCELL_TCL         = $(common_dir)/cut_rows.tcl

# PINS
export IO_CONSTRAINTS = $(flow_dir)/pins.tcl
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal4

# POWER GRID
export PDN_TCL            = $(flow_dir)/pdn.tcl
export SUPPLY_STRAP_PITCH = 75.84

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(common_dir)/check_placed.tcl

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. Repair
# leaves one at most ports, not at all, so every port gets its own here.
export DONT_BUFFER_PORTS = 0

# REPAIR
# The constraints limit slews to 0.75 ns on data and 0.15 ns on clocks.
# Repair keeps 20% below them, for the antenna diodes that come after it and
# the maximum RC of sign-off's slow corner.
export SLEW_MARGIN = 20

# SCAN
export SCAN_CHAINS = {0 clk scan_in[0] scan_out[0]} {1 clk scan_in[1] scan_out[1]} \
                     {2 clk scan_in[2] scan_out[2]} {3 clk scan_in[3] scan_out[3]}
export SCAN_ORDER  = columns
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(common_dir)/scan_stitch.tcl

# CLOCK TREE
# Repair waits for the hook, which reads the SDC again once the tree exists.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(common_dir)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(common_dir)/pre_global_route.tcl

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
