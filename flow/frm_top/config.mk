# ============================================================================
# config.mk
# Flow settings of the frm_top top level
# ============================================================================

FRM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = frm_top
export DESIGN_NICKNAME = frm_top
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and views
# ============================================================================

export VERILOG_FILES = $(addprefix $(FRM_ROOT)/,$(shell /usr/bin/python3 -c \
  'import json; print(" ".join(json.load(open("$(FRM_ROOT)/designs/frm_top.json"))["files"]))'))
export SDC_FILE      = $(FRM_ROOT)/constraints/frm_top.sdc

KIT_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P   = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_2P   = RM_IHPSG13_2P_256x32_c2_bm_bist


export ADDITIONAL_LEFS  = $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS   = $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_LIBS  = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export SLOW_LIB_FILES   = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export TYP_LIB_FILES    = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib   $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the 133 MHz target is set.
# The partition's RTL is read for its ports alone, but the front end still
# resolves the two-port macro inside it, so that view is read too.
export LIB_FILES        = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

# ============================================================================
# Synthesis
# ============================================================================

# frm_part is hardened on its own and stays a black box here.  Every module
# keeps its hierarchy, since a size threshold needs the black box's area.
export SYNTH_BLACKBOXES        = frm_part
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7518.8

# ============================================================================
# Floorplan
# ============================================================================

# From floorplan on, the partition is a macro: the abstract LEF and slow
# Liberty of its placed database, written by its own flow
PART_VIEWS = $(FRM_ROOT)/build/frm_part/abstract
export BLOCK_LEFS = $(PART_VIEWS)/frm_part.lef
export BLOCK_LIBS = $(PART_VIEWS)/frm_part_slow.lib

export REMOVE_ABC_BUFFERS       = 1
export FLOORPLAN_MARGIN_UM      = 40
export FLOORPLAN_CHANNEL_UM     = 60
export FLOORPLAN_SPINE_UM       = 420
export FLOORPLAN_MACRO_HALO_UM  = 10
export FLOORPLAN_HOLD_BAND_UM   = 20
export FLOORPLAN_THRU_END_UM    = 160
export FLOORPLAN_SIGNAL_LAYERS  = Metal2-Metal5

# ============================================================================
# Scan
# ============================================================================

export SCAN_MAX_LENGTH       = 500

# Clock port, first chain and number of chains, for each clock.  Chains 0 to
# 47 run through the partitions and are wired in the RTL.  The first stage of
# frm_sync and frm_rst_sync is the register named meta.
export SCAN_CHAINS           = core_clk 48 13 thru_clk 61 1
export SCAN_SYNC_FIRST_STAGE = meta

# ============================================================================
# Power grid
# ============================================================================

export PDN_RING_WIDTH_UM = 4.8
export PDN_RING_GAP_UM   = 5.0
export PDN_TM1_WIDTH_UM  = 4.0
export PDN_TM1_PITCH_UM  = 60.0
export PDN_TM2_WIDTH_UM  = 4.8
export PDN_TM2_PITCH_UM  = 60.0
export PDN_M5_WIDTH_UM   = 2.0
export PDN_M5_PITCH_UM   = 20.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY              = 0.70
export PLACE_PAD_SITES            = 1
export PLACE_SETUP_MARGIN_NS      = 0.1
export PLACE_MAX_DISPLACEMENT_UM  = 1500 1200
