# ============================================================================
# config.mk
# Flow settings of the frm_part partition
# ============================================================================

FRM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = frm_part
export DESIGN_NICKNAME = frm_part
export PLATFORM        = ihp-sg13g2

# Placement, the tree and the router give the same result only at the same
# thread count, so every stage of this level runs on seven
override export NUM_CORES := 7

# ============================================================================
# Sources and views
# ============================================================================

export VERILOG_FILES = $(addprefix $(FRM_ROOT)/,$(shell /usr/bin/python3 -c \
  'import json; print(" ".join(json.load(open("$(FRM_ROOT)/designs/frm_part.json"))["files"]))'))
export SDC_FILE      = $(FRM_ROOT)/constraints/frm_part.sdc

KIT_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P   = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS  = $(SRAM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS   = $(SRAM_DIR)/gds/$(SRAM_2P).gds
export ADDITIONAL_LIBS  = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export SLOW_LIB_FILES   = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export TYP_LIB_FILES    = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib   $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the 133 MHz target is set
export LIB_FILES        = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7518.8

# ============================================================================
# Floorplan
# ============================================================================

export REMOVE_ABC_BUFFERS       = 1
export FLOORPLAN_UTILIZATION    = 52
export FLOORPLAN_ASPECT         = 1.5
export FLOORPLAN_MARGIN_UM      = 7.56
export FLOORPLAN_CORE_UM        = 1377.60 918.54
export FLOORPLAN_PIN_SIDE       = south
export FLOORPLAN_PIN_ZONE_UM    = 560
export FLOORPLAN_PIN_LAYER      = Metal4
export FLOORPLAN_MACRO_HALO_UM  = 10
export FLOORPLAN_HOLD_BAND_UM   = 20
export FLOORPLAN_MAPPER_BAND_UM = 180
export FLOORPLAN_MACRO_GAP_UM   = 30
export FLOORPLAN_SIGNAL_LAYERS  = Metal2-Metal5

# ============================================================================
# Scan
# ============================================================================

export SCAN_MAX_LENGTH       = 500

# Clock port, first chain and number of chains, for each clock.  The first
# stage of frm_sync and frm_rst_sync is the register named meta.
export SCAN_CHAINS           = core_clk 0 12
export SCAN_SYNC_FIRST_STAGE = meta

# ============================================================================
# Power grid
# ============================================================================

export PDN_RAIL_WIDTH_UM    = 0.44
export PDN_M5_WIDTH_UM      = 2.0
export PDN_M5_PITCH_UM      = 34.0
export PDN_TM1_WIDTH_UM     = 3.0
export PDN_TM1_PITCH_UM     = 60.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY              = 0.60
export PLACE_PAD_SITES            = 1
export PLACE_SETUP_MARGIN_NS      = 0.1
export PLACE_MAX_DISPLACEMENT_UM  = 240 378

# ============================================================================
# Clock tree
# ============================================================================

export CTS_CLUSTER_SIZE        = 8
export CTS_CLUSTER_DIAMETER_UM = 60
export CTS_BUF_DISTANCE_UM     = 100
export CTS_SETUP_MARGIN_NS     = 0.05
export CTS_HOLD_MARGIN_NS      = 0.05
export CTS_MACRO_GAP_UM        = 30

# ============================================================================
# Spare cells
# ============================================================================

export SPARE_MASTERS         = sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 \
                               sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
export SPARE_AREA_PCT        = 1.7
export SPARE_AREA_MIN_PCT    = 1.5
export SPARE_REACH_UM        = 130
export SPARE_DISTANCE_MAX_UM = 150

# ============================================================================
# Global route
# ============================================================================

export GRT_SIGNAL_LAYERS      = Metal2-Metal5
export GRT_LAYER_ADJUSTMENTS  = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_SETUP_MARGIN_NS    = 0.2
export GRT_HOLD_MARGIN_NS     = 0.05
export GRT_HOLD_REPAIR            = 1
export GRT_DESIGN_REPAIR_ATTEMPTS = 1
export GRT_ANTENNA_ITERATIONS = 3
export DECAP_ROW_PCT          = 75

# ============================================================================
# Detailed route and finish
# ============================================================================

export ROUTE_END_ITERATION  = 64
export ROUTE_ANTENNA_ROUNDS = 3
export ECO_SETUP_MARGIN_NS  = 0.1
export ECO_SETUP_REPAIR_ARGS =
export ECO_ANTENNA_ROUNDS   = 3
export ECO_HOLD_MARGIN_NS   = 0.08
export ECO_SLEW_MARGIN_PCT  = 20
export ECO_CAP_MARGIN_PCT   = 20
export ECO_WEAK_SLEW_NS     = 1.5
export ECO_WEAK_BUFFER      = sg13g2_buf_8
# Distance of a macro pin's buffer from the macro edge: beyond the halo
export ECO_WEAK_MACRO_STEP_UM = 12
export FINAL_ECO_STAGE      = eco2
export FINAL_FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
