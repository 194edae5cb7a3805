export DESIGN_NAME = enc_engine
export DESIGN_NICKNAME = engine
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export WORK_HOME = $(PROJECT_DIR)/build/engine/layout
export FLOW_VARIANT = base

# netlist and constraints
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(ENGINE_SDC)

# libraries and corners, with the slice's abstract
export SLICE_MASTER = enc_slice
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/enc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/enc_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/enc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/enc_slice_fast.lib

# floorplan
export CORE_MARGIN_UM = 1.08
export CHANNEL_UM = 5.4
export EDGE_CHANNEL_UM = 5.4
export SPINE_UM = 45
export TAP_DISTANCE_UM = 25
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PIN_KEEPOUT_UM = 1.08
export PIN_CHANNEL_UM = 8
# the spine holds the engine's cells; rows stay out of the channels and edge strips, which carry wires only
export CHANNEL_CUT_UM = 10
export BUMP_PITCH_UM = 50
export BUMP_OFFSET_UM = 25
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/engine_outline.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/engine_macros.tcl
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/taps.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/engine_grid.tcl

# tie pairs of the metal revision in the ID register, kept through tie repair and placed beside their reader
export REVISION_TIES = u_regs.u_revision.*
export REVISION_TIE_COUNT = 16

# pins: streams on the south edge, the rest on the west edge, scan outputs west or east
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export STREAM_PINS_PER_GAP = 2
export SIDE_PIN_MARGIN_UM = 10
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/engine_pins.tcl
export FROZEN_PINS = $(PROJECT_DIR)/doc/pins/engine.csv
# every switching port meets a buffer of its own, placed in the spine, and inputs keep theirs
export DONT_BUFFER_PORTS = 0
export STREAM_CELL_ROWS = 5
export STREAM_INPUT_BUFFER = BUFx4f_ASAP7_75t_R
export STREAM_OUTPUT_BUFFER = BUFx12f_ASAP7_75t_R

# scan, with the two enc_reset_sync instances left out
export SCAN_EXCLUDE = u_core_reset.* u_axil_reset.*
export SCAN_BAND_UM = 5.4
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
# chains start on flops of the core clock
export CLOCK_PORT = clk

# after global placement: the port cells, then the spare islands, then the chains, which take in
# the spare flops; scripts that place cells around the spares are appended to the list
export SPARE_CELLS = nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R \
	inv_1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R \
	xor2 XOR2x2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_L
export SPARE_TIES = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
# Spare flops hang on the RTL's own clock gates, on which the equivalence check settles them.
# The register block's access gate, which opens for an access alone, left 9 of its 19 undecided.
# Its count gate took the flops of the west-edge islands on a branch back from the middle of the
# spine, 130 um long, which the tree balanced by raising every register's clock 70 ps.
export SPARE_LEAF_GATES = gen_segment*.u_cell
export SPARE_AREA = spine
export SPARE_PITCH_UM = 22 22.5
export SPARE_REACH_UM = 16
export SPARE_RESET_FLOP = DFFASRHQNx1_ASAP7_75t_L
export SPARE_RESET_NEAR = u_core_reset.* u_axil_reset.*
export SPARE_RESET_PORTS = s_axil_* rst_n axil_rst_n
export GLOBAL_PLACE_SCRIPTS = engine_port_buffers.tcl spare_cells.tcl scan_stitch.tcl revision_ties.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_hooks.tcl

# routing layers: signals to M7, M8 and M9 carry supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement, with setup repair once it is legal
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY = 0.55

# clock tree from the west pin to the slice gates in the middle of the spine,
# then repair against port budgets taken from the built tree
export TIMING_SDC = $(ENGINE_SDC)
export LAYOUT_TOOL_TCL = $(PROJECT_DIR)/tools/layout_settings.tcl
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/engine_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/engine_cts_repair.tcl
export HOLD_SLACK_MARGIN = 25
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_TRUNK_HOP_UM = 35

# no thin layers in the channels between slices, and a gap beside the M7 straps where the
# streams cross
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/engine_channels.tcl
export STREAM_STRAP_GAP_UM = 0.2
export STREAM_FENCE_REACH_UM = 0.5

# detailed routing, then repair on extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_HOLD_MARGIN = 10

# The AXI4-Lite outputs hold 80 ps longer than their budget during that repair. Flat timing's
# timer takes the late clock arrival at the budget's reference pin for an output's hold check,
# up to 50 ps after the sign-off's early one (scripts/README.rst, flat timing). Their setup
# budget is 940 ps of the 1,886 ps axil_clk period.
export ROUTED_OUTPUT_HOLD_PORTS = s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid \
	s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid
export ROUTED_OUTPUT_HOLD_CLOCK = axil_clk
export ROUTED_OUTPUT_HOLD_EXTRA = 80

# final report and GDS, with the routed slice inside
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/engine_layer_rc.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# timing views of the routed engine, for integration
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/enc_slice_typical.lib
