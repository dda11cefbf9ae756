# ============================================================================
# top.mk
# Top-level stages from synthesis to views
# ============================================================================

# The top reads the partition's final views and GDS from one folder.  By
# default that is the partition's own views folder, which its stages build
# first.  Naming a frozen copy (make PART_VIEWS=build/part_r05 ...) keeps a
# new partition run from restarting the top's stages.
ifdef PART_VIEWS
TOP_PART_VIEWS := $(abspath $(PART_VIEWS))
TOP_PART_READY :=
else
TOP_PART_VIEWS := $(abspath $(PART))/views
TOP_PART_READY := views-part gds-part
endif

TOP_FLOW = $(LEVEL_FLOW) LEVEL=frm_top PART_VIEWS=$(TOP_PART_VIEWS)

.PHONY: synth-top place-top cts-top route-top finish-top gds-top views-top

synth-top:
	$(TOP_FLOW) synth

place-top: $(TOP_PART_READY)
	$(TOP_FLOW) place image
	$(TOP_FLOW) checks-dpl

cts-top: place-top
	$(TOP_FLOW) cts

route-top: cts-top
	$(TOP_FLOW) grt route eco eco2

finish-top: route-top
	$(TOP_FLOW) final

# ============================================================================
# Merged and filled GDS
# ============================================================================

# The top's DEF is streamed with the kit's cells, the counter macro and the
# partition's own GDS, so that the four partition instances are complete.
# Fill is then drawn in the top cell alone.
TOP_FINAL   = $(TOP)/final
TOP_KIT     = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
TOP_CELLS   = $(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_SRAM) $(TOP_PART_VIEWS)/frm_part.gds
TOP_EMPTY   = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file names the partition's LEF too.  Without it the DEF
# reader knows no size for frm_part and mirrors three of the four instances
# about the wrong axis.
TOP_LEFS    = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
              $(TOP_PART_VIEWS)/frm_part.lef

gds-top: finish-top
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/sg13g2.lyt \
	  --output $(TOP_FINAL)/frm_top_merged.lyt --lef-files $(TOP_LEFS) \
	  --reference-dir $(abspath $(TOP_FINAL)) --map-files $(TOP_KIT)/sg13g2.map
	cd $(TOP_FINAL) && GDS_ALLOW_EMPTY='$(TOP_EMPTY)' \
	  klayout -zz -rd design_name=frm_top -rd in_def=frm_top.def \
	  -rd in_files="$(TOP_CELLS)" -rd seal_file="" -rd out_file=frm_top_merged.gds \
	  -rd tech_file=frm_top_merged.lyt -rd layer_map=$(TOP_KIT)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }
	klayout -zz -rd input=$(TOP_FINAL)/frm_top_merged.gds -rd output=$(TOP_FINAL)/frm_top_filled.gds \
	  -r flow/frm_top/fill.py > $(TOP_FINAL)/fill.log 2>&1 || { tail -20 $(TOP_FINAL)/fill.log; exit 1; }
	@grep '^Fill' $(TOP_FINAL)/fill.log

# ============================================================================
# Views
# ============================================================================

# Views of the top, one session per corner.  The hand-off folder is built
# from them by make handoff (mk/handoff.mk).
views-top: gds-top
	$(TOP_FLOW) views
