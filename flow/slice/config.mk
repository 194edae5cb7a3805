export DESIGN_NAME = enc_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export WORK_HOME = $(PROJECT_DIR)/build/slice/layout
export FLOW_VARIANT = base

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)

# libraries and corners
MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(MACRO_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TARGET_UTILIZATION = 0.54
# core width of the outline frozen at RTL freeze (die 152.064 x 187.920 um)
export FROZEN_CORE_WIDTH_UM = 149.904
export CORE_MARGIN_UM = 1.08
export COLUMN_GAP_UM = 1.2
export SOUTH_BAND_UM = 13.0
export TAP_DISTANCE_UM = 25
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PIN_KEEPOUT_UM = 2.16
export PIN_CHANNEL_UM = 8
export TABLE_CHANNEL_UM = 12
export CHANNEL_CUT_UM = 0
export INPUT_BUFFER_PATTERN = *u_input_buffer*
export CODE_TABLE_PATTERN = *table*
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/slice_outline.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/slice_macros.tcl
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/taps.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/slice_grid.tcl

# pins on the spine edge
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/slice_pins.tcl
export FROZEN_PINS = $(PROJECT_DIR)/doc/pins/slice.csv
export DONT_BUFFER_PORTS = 1

# scan
export SCAN_EXCLUDE =
export SCAN_BAND_UM = 5.4
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L A Y
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl

# spare islands after global placement, then the chains, which take in the spare flops
export SPARE_CELLS = nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R \
	inv_1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R \
	xor2 XOR2x2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_L
export SPARE_TIES = TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
# spare flops hang on the RTL's own clock gates, which open while reset is applied, so that
# each holds its tied value from reset on and the equivalence check can settle it
export SPARE_LEAF_GATES = *.u_cell
export SPARE_AREA = core
export SPARE_PITCH_UM = 24 24
export SPARE_REACH_UM = 15
export GLOBAL_PLACE_SCRIPTS = spare_cells.tcl scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_hooks.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement, with setup repair once it is legal
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY = 0.62

# clock tree, then repair against port budgets taken from the built tree
export TIMING_SDC = $(SLICE_SDC)
export LAYOUT_TOOL_TCL = $(PROJECT_DIR)/tools/layout_settings.tcl
export CLOCK_PORT = clk
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = $(SLICE_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# timing views of the routed slice
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
