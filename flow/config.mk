# ORFS settings of sccc_decoder on IHP SG13G2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sccc_decoder
export DESIGN_NICKNAME = sccc
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES = 8

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sccc_flow.sdc
export SCCC_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export PLATFORM_TCL = $(FLOW_DIR)/timer.tcl

# SRAM macros, all views from the kit
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
# The macros' only fast view is characterized at -55 C
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Timing corners: setup binds at slow, hold at both; synthesis maps at slow
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Flat, with the SRAM wrappers and the clock gates kept as modules. ABC's area script maps for
# delay on this kit and gives faster logic than the speed script.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8620
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is fixed at RTL freeze: 2268.00 x 1621.62 um of core, 1.4:1, which held the
# synthesized cells, scan flops and macros at 52% at the start of placement, with whole rows
# and sites of margin. outline.tcl reports the utilization against it.
export DIE_AREA = 0 0 2283.36 1636.74
export CORE_AREA = 7.68 7.56 2275.68 1629.18
export CORE_TARGET_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Scan flops go in before the grid, since scan_replace fails on a database with one
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro rows: wrapper instance, kit macro size, row, west edge in um from the core's west edge
# (negative: east edge from the core's east edge). Inner rows face the logic band with their
# pins, outer rows face the channel behind the inner row.
export MACRO_HALO_UM = 10
export MACRO_CHANNEL_UM = 80
export MACRO_ROWS = \
  u_beta_ram:256x64:north_outer:10 \
  u_i2o_ram:512x32:north_outer:1050 \
  u_o2i_ram:512x32:north_outer:-20 \
  u_smp_ram0:512x64:north_inner:10 \
  u_alpha_ram0:256x64:north_inner:1000 \
  u_smp_ram1:512x64:south_inner:10 \
  u_alpha_ram1:256x64:south_inner:1000 \
  u_outer_ram:64x64:south_outer:-10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl

# Pins by interface: edge, layer, then the span on that edge, either the logic band between
# the macro rows or the gap between two macros
export PIN_GROUPS = \
  west:Metal3:band:clk_core,rst_core_n,smp_valid,smp_first,smp_i*,smp_q* \
  east:Metal3:band:out_valid,out_data*,out_last,out_ready \
  north:Metal2:u_beta_ram+u_i2o_ram:clk_ahb,ahb_* \
  south:Metal2:u_smp_ram1+u_outer_ram:scan_en,test_mode,scan_in*,scan_out*
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_placement.tcl

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The cells fill about 35% of the free core on average; a local density of 60% keeps the
# logic band compact and leaves the channels mostly to the wiring.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Scan chains, stitched by placement: chains 0 to 6 on clk_core, chain 7 on clk_ahb
export SCAN_CHAINS = clk_core:7 clk_ahb:1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Setup repair at both corners after legalization
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing
-include $(FLOW_DIR)/config_backend.mk
