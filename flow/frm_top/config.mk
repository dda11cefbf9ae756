# ============================================================================
# config.mk
# Flow settings of the frm_top top level
# ============================================================================

FRM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = frm_top
export DESIGN_NICKNAME = frm_top
export PLATFORM        = ihp-sg13g2

# Placement, the tree and the router give the same result only at the same
# thread count, so every stage of this level runs on eight
override export NUM_CORES := 8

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
KIT_SLOW  = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
KIT_FAST  = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
KIT_TYP   = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib   $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the 133 MHz target is set.
# The partition's RTL is read for its ports alone, but the front end still
# resolves the two-port macro inside it, so that view is read too.
export LIB_FILES        = $(KIT_SLOW) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

# From floorplan on, the partition is a macro with the views of its own
# final run.  A session of each corner reads the partition's view of that
# corner beside the kit's.  The folder can be pinned to a frozen copy on
# make's command line, so that a new partition run restarts nothing here.
PART_VIEWS ?= $(FRM_ROOT)/build/frm_part/views
export BLOCK_LEFS       = $(PART_VIEWS)/frm_part.lef
export BLOCK_LIBS       =
export SLOW_LIB_FILES   = $(KIT_SLOW) $(PART_VIEWS)/frm_part_slow.lib
export FAST_LIB_FILES   = $(KIT_FAST) $(PART_VIEWS)/frm_part_fast.lib
export TYP_LIB_FILES    = $(KIT_TYP)  $(PART_VIEWS)/frm_part_typ.lib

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

export REMOVE_ABC_BUFFERS       = 1
export FLOORPLAN_MARGIN_UM      = 40
export FLOORPLAN_CHANNEL_UM     = 60
# The spine takes the top's own cells.  At 420 um the rows were 66% full
# after the tree, and global routing did not converge round the
# interleaver, so the spine is 100 um higher.
export FLOORPLAN_SPINE_UM       = 520
export FLOORPLAN_MACRO_HALO_UM  = 10
export FLOORPLAN_HOLD_BAND_UM   = 20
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

# The ring carries each tap's current along the die edge, so it is as wide
# as the 40 um margin allows while its outer rail stays 2 um clear of the
# edge pins, whose Metal3 the rail's via stacks would short.  Its two rails
# stand exactly 5 um apart, the least that TM2.bR allows for lines over
# 5 um wide.
export PDN_RING_WIDTH_UM       = 14.0
export PDN_RING_GAP_UM         = 5.0

# The partitions' TopMetal1 pins lie at 22.68 and 52.68 um (mod 60) from the
# core's west edge over the west half and at 3.24 and 33.24 um over the
# east half.  Core straps centred at 13 and 43 um keep at least 2 um from
# the 8 um spine lines drawn over those pins in both halves.  The wide
# TopMetal2 straps spread each tap's current over the partitions' pins
# (static drop 2.0% with 4.8 um straps and no spine lines, r09).
export PDN_TM1_WIDTH_UM        = 4.0
export PDN_TM1_PITCH_UM        = 60.0
export PDN_TM1_OFFSET_UM       = 13.0
export PDN_SPINE_LINE_WIDTH_UM = 8.0
export PDN_TM2_WIDTH_UM        = 18.0
export PDN_TM2_PITCH_UM        = 60.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY              = 0.60
export PLACE_PAD_SITES            = 1
export PLACE_SETUP_MARGIN_NS      = 0.1
export PLACE_MAX_DISPLACEMENT_UM  = 1500 1200
# Placement estimate of signal and clock nets, in ohms and fF per um of
# Steiner tree at the typical corner, fitted to the routed top's extraction
# (r10)
export PLACE_WIRE_RC              = signal 0.94 0.197 clock 1.61 0.166

# ============================================================================
# Clock tree
# ============================================================================

# Leaf clusters of eight at most, the kit's fanout limit.  The partitions'
# clock pins count their views' insertion delay (about 1.3 ns at slow), so
# the tree reaches them earlier than the registers.
export CTS_CLUSTER_SIZE        = 8
export CTS_CLUSTER_DIAMETER_UM = 60
export CTS_BUF_DISTANCE_UM     = 100
export CTS_SETUP_MARGIN_NS     = 0.05
# Hold is repaired with room to spare while the rows are still open, so
# that the routed rounds, which must clear decap for each delay cell, find
# few misses (388 delay cells there at a 0.12 ns margin, r10)
export CTS_HOLD_MARGIN_NS      = 0.15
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
# Less derating than the partition's, since the spine's interleaver needs
# the capacity
export GRT_LAYER_ADJUSTMENTS  = Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15
# Global-route estimate of each layer, in ohms and fF per um of guide at
# the typical corner, fitted to the routed top's extraction (r10).  The
# spine's long buses carry more coupling than the partition's wires.
export GRT_LAYER_RC           = Metal2 0.45 0.168 Metal3 0.45 0.165 Metal4 0.45 0.207 Metal5 0.45 0.185
export GRT_SETUP_MARGIN_NS    = 0.05
export GRT_HOLD_MARGIN_NS     = 0.05
# Hold repair on global-route parasitics put delay cells beside the
# partitions' and the north pins, where the legalizer found no row within
# its reach (DPL-0036), so hold waits for the routed database.  The design
# repair may stop likewise, and gets eight attempts.
export GRT_HOLD_REPAIR            = 0
export GRT_DESIGN_REPAIR_ATTEMPTS = 8
export GRT_ANTENNA_ITERATIONS = 3
export DECAP_ROW_PCT          = 75

# ============================================================================
# Detailed route and finish
# ============================================================================

export ROUTE_END_ITERATION  = 64
# Antenna rounds after each detailed route, while any net breaks the ratio.
# Every round reruns the router's first passes over the whole die, and one
# round left u_ilv/net3454 at 241.21 (r10).
export ROUTE_ANTENNA_ROUNDS = 3
export ECO_SETUP_MARGIN_NS  = 0.3
# Removing a buffer on the routed top stopped the repair with GRT-0703 (no
# routed segment reaches a pin of the merged net, r09).  A pin swap sends
# the net to the reroute, which took u_ilv/_02901_ from 906 um round a
# counter macro to 2,728 um (r10).
export ECO_SETUP_REPAIR_ARGS = -skip_buffer_removal -skip_pin_swap
# The first round's antenna repair stopped the router ([ERROR DRT-0297]
# inst ANTENNA_208 not found in db, r09), so its antenna nets are left to
# the last round, which repairs them first in a session of its own
export ECO_ANTENNA_ROUNDS   = 0
# A margin of 0.12 ns (r10) put 218 and 170 hold buffers in the two rounds
# and cut the decap share to 53.3%, and flat timing's worst hold pin stayed
# at -0.065 ns
export ECO_HOLD_MARGIN_NS   = 0.05
export ECO_SLEW_MARGIN_PCT  = 20
export ECO_CAP_MARGIN_PCT   = 20
export ECO_WEAK_SLEW_NS     = 1.5
export ECO_WEAK_BUFFER      = sg13g2_buf_8
# Distance of a macro pin's buffer from the macro edge: beyond the halo
export ECO_WEAK_MACRO_STEP_UM = 12
# A last round repairs hold at the fast corner alone, crossings included
export ECO2_SCRIPT          = flow/frm_top/hold_eco.tcl
export FINAL_ECO_STAGE      = eco2
export FINAL_FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Decap share of the free rows after the routed rounds, ahead of fill
export DECAP_FINAL_PCT      = 66

# The views folder takes the merged, filled GDS that mk/top.mk streams
VIEWS_GDS = $(FRM_ROOT)/build/frm_top/final/frm_top_filled.gds
