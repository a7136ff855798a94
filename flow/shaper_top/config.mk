export DESIGN_NAME = shaper_top
export PLATFORM    = ihp-sg13g2

flow_dir     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
common_dir   := $(abspath $(flow_dir)/../common)
sram_dir     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram         := RM_IHPSG13_2P_256x32_c2_bm_bist
PORT_VIEWS   ?= $(abspath $(flow_dir)/../../build/flow/shaper_port/results/ihp-sg13g2/shaper_port/base)

# MACROS
# The partition enters as its abstract, one timing view a corner, from its
# placed or its routed database, whichever was written last. Its GDS and
# typical view exist once it is routed.
export ADDITIONAL_LEFS      = $(sram_dir)/lef/$(sram).lef $(PORT_VIEWS)/shaper_port.lef
export ADDITIONAL_GDS       = $(sram_dir)/gds/$(sram).gds $(PORT_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(sram_dir)/lib/$(sram)_slow_1p08V_125C.lib $(PORT_VIEWS)/shaper_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(sram_dir)/lib/$(sram)_fast_1p32V_m55C.lib $(PORT_VIEWS)/shaper_port_fast.lib
export ADDITIONAL_TYP_LIBS  = $(sram_dir)/lib/$(sram)_typ_1p20V_25C.lib $(wildcard $(PORT_VIEWS)/shaper_port_typ.lib)
export CORNERS = slow fast

# FLOORPLAN
# Outline, strips and channels are derived in the floorplan note. The 50 um
# margins at the north and south edges hold the supply buses.
export DIE_AREA  = 0 0 3875.04 2582.00
export CORE_AREA = 10.08 50.40 3864.96 2531.60
export MAKE_TRACKS   = $(common_dir)/tracks.tcl
export LAYER_PARASITICS_FILE = $(common_dir)/layer_parasitics.tcl
export FASTROUTE_TCL = $(common_dir)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(common_dir)/scan_swap.tcl

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
# Rows are cut 4 um above and below the partitions, so that no rail's via
# stack puts its TopMetal1 pad within 1.64 um of a partition's TopMetal1.
export MACRO_PLACE_HALO    = 2 4
export SRAM_HALO           = 10 20
export STRIP_WEST          = 50
export STRIP_SOUTH         = 200
export CHANNEL_HORIZONTAL  = 40
export CHANNEL_VERTICAL    = 37.44
export SRAM_SIDE_MARGIN    = 80
export TAPCELL_TCL         = $(flow_dir)/cut_rows.tcl

# PINS
export IO_CONSTRAINTS = $(flow_dir)/pins.tcl
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal4

# POWER GRID
export PDN_TCL      = $(flow_dir)/pdn.tcl
export CHANNEL_STRAP_WIDTH = 2.0
export POST_PDN_TCL = $(flow_dir)/supply_buses.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(flow_dir)/spare_cells.tcl
# Keep-outs beside the OAM strips' leaf, reply, stage 3 and capture registers in
# detailed placement (floorplan note, "Release 1.3")
export PRE_DETAIL_PLACE_TCL   = $(flow_dir)/strip_padding.tcl
export STRIP_PADDING_SITES    = 2
export SLEW_MARGIN            = 20

# SPARE CELLS
# Placed after global placement by spare_cells.tcl, which then runs the
# placement checks. A group's registers are cut at the median of the longer
# side until each run's registers lie within SPARE_RUN_REACH_UM of its median,
# and each run takes the mix below at that median. A pattern matches a register name, that is an
# instance name without its bit index, and only '*' is a wildcard. The input
# group names the T1 registers alone, because the hold_open copies of ports 2
# and 3 sit at the east edge.
export SPARE_CELLS  = sg13g2_sdfrbp_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_and3_1:1 \
                      sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_inv_1:2 sg13g2_mux2_1:1 \
                      sg13g2_xor2_1:1 sg13g2_buf_2:1
export SPARE_GROUPS = {leaf0 g_oam[0].u_oam.leaf*} \
                      {reply0 g_oam[0].u_oam.access_read_data g_oam[0].u_oam.capture_*} \
                      {stage0 g_oam[0].u_oam.*3 g_oam[0].u_oam.*_select*} \
                      {leaf1 g_oam[1].u_oam.leaf*} \
                      {reply1 g_oam[1].u_oam.access_read_data g_oam[1].u_oam.capture_*} \
                      {stage1 g_oam[1].u_oam.*3 g_oam[1].u_oam.*_select*} \
                      {leaf2 g_oam[2].u_oam.leaf*} \
                      {reply2 g_oam[2].u_oam.access_read_data g_oam[2].u_oam.capture_*} \
                      {stage2 g_oam[2].u_oam.*3 g_oam[2].u_oam.*_select*} \
                      {leaf3 g_oam[3].u_oam.leaf*} \
                      {reply3 g_oam[3].u_oam.access_read_data g_oam[3].u_oam.capture_*} \
                      {stage3 g_oam[3].u_oam.*3 g_oam[3].u_oam.*_select*} \
                      {registers u_reg_front_end.* u_reg_core.*} \
                      {time_base u_time_base.*} \
                      {input t1_* desc_ready_pin} \
                      {output res_* east_hold}
export SPARE_RUN_REACH_UM = 500
# Liberty's default fanout limit
export SPARE_TIE_FANOUT = 8

# SCAN
# Chains 0 to 3 enter the partitions' own chains as the netlist links them
# (u_port0, 2, 3 and 1), and a top segment follows u_port1 to scan_out, so
# that the partitions' scan inputs stay as synthesised. Chain 4 holds the
# mclk flops.
export SCAN_CHAINS = {0 clk scan_in[0] scan_out[0] u_port1/scan_out[0]} \
                     {1 clk scan_in[1] scan_out[1] u_port1/scan_out[1]} \
                     {2 clk scan_in[2] scan_out[2] u_port1/scan_out[2]} \
                     {3 clk scan_in[3] scan_out[3] u_port1/scan_out[3]} \
                     {4 mclk scan_in[4] scan_out[4]}
export SCAN_ORDER  = ring
export SCAN_END_ON_RESET = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(common_dir)/scan_stitch.tcl

# CLOCK TREE
# The clock distribution of the floorplan note: buf_16 drivers along the
# channels and buf_8 taps. Trims take delay cells and buf_2 stages, with their
# delays at slow into a cell of the chain, rounded up so that a chain never
# overshoots. The root stands 30 um inside the core's north edge, below the
# clk pin.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(flow_dir)/clock_plan.tcl
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_DRIVER_CELL      = sg13g2_buf_16
export CLOCK_TAP_CELL         = sg13g2_buf_8
export CLOCK_TRIM_CELLS       = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_TRIM_DELAYS      = 0.72 0.34 0.14
export CLOCK_TRIM_CORNER      = slow
# A clock gate whose output slew at slow lies above the SDC's clock slew limit
# less SLEW_MARGIN drives its tree through this buffer (3.5 fF in).
export CLOCK_GATE_BUFFER      = sg13g2_buf_4
export CLOCK_ROOT_DEPTH       = 30
# The groups of SRAM read clocks come 0.3 ns ahead of the others, since the
# memories' read paths bind: trial t6 left port 2's frame memory read at
# +0.407 ns against the setup goal, while the read ports' own inputs had more
# than 0.9 ns of setup to spare and hold of only 0.067 ns at fast.
export SRAM_READ_CLOCK_ADVANCE = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(common_dir)/post_cts.tcl
export CASE_ANALYSIS_PORTS    = test_mode
export POST_CTS_REPAIR_ARGS   = -skip_placing_again -skip_cell_moves
# The trims, then port registers of clk that clock more than half a trim
# step ahead of the mean get buffers on their clock pins, so that no port
# budget loses time to an early register. The mclk tree is small and stays
# within 0.1 ns.
export POST_CTS_TREE_TCL      = $(flow_dir)/clock_trim.tcl
export PORT_SKEW_CLOCKS       = clk
export PORT_SKEW_TARGET       = 0.07
export PORT_SKEW_BUFFER       = sg13g2_buf_4
export PORT_SKEW_STATIC       = test_mode scan_en bist_mode
# Sign-off's extraction reads slow paths over long wires later, and fast hold
# up to 0.1 ns shorter, than the flow's. Release 1.3 has a setup goal of
# +0.463 ns on sign-off's figure, so the repairs before detailed routing aim
# at 0.55 ns: with 0.2 ns, trial t3 left a frame memory read at +0.420 ns,
# which sizing on the routed top could not mend.
export SETUP_SLACK_MARGIN     = 0.55
export HOLD_SLACK_MARGIN      = 0.15

# GLOBAL ROUTE
# Buffers at far partition outputs, antenna diodes at the partitions' pins,
# then the layer adjustments. A partition's output buffer meets the slew limit
# at slow up to about 0.1 pF, and 200 um of top wire is less than half of that.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/pre_global_route.tcl
export PORT_OUTPUT_REACH_UM = 200
export PORT_OUTPUT_BUFFER   = sg13g2_buf_4
export CHANNEL_METAL2_ADJUSTMENT = 0.2
export STRIP_METAL3_ADJUSTMENT   = 0.35
# The router's stock 30 rounds against overflow ended release 1.0's route with
# 1,722 tracks over, still falling by about 50 tracks a round, and every edge
# over its adjusted capacity still had free tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
