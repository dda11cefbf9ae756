# ============================================================================
# level.mk
# Flow stages of one level, restarted by content hash
# ============================================================================

LEVEL ?= frm_part
include flow/$(LEVEL)/config.mk

export FRM_ROOT
export LEVEL
export NUM_CORES ?= 4
export TMPDIR    := /tmp

BUILD    ?= $(FRM_ROOT)/build/$(LEVEL)
ORFS_RUN := $(BUILD)/orfs
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
MODES    := func mbist shift

.PHONY: synth floorplan scan pdn gpl dpl place checks-gpl checks-dpl abstract image FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Stamps
# ============================================================================

# A stage's stamp holds the hash of its inputs' content and of its settings.
# It is rewritten only when that hash changes, so make restarts from the first
# stage whose inputs really changed, whatever the files' dates say.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); $(3); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(@D) restarts"; fi
endef

# A level's own additions to a shared stage
hooks = $(wildcard flow/$(LEVEL)/hooks/$(1)_*.tcl flow/$(LEVEL)/hooks/common_*.tcl)

VIEW_FILES      = $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS)
OPENROAD_SCRIPT = $(FRM_ROOT)/flow/scripts/open.tcl
SYNTH_VARS      = DESIGN_NAME VERILOG_FILES LIB_FILES ADDITIONAL_LIBS \
                  $(filter SYNTH_% ABC_%,$(.VARIABLES))
FLOORPLAN_VARS  = REMOVE_ABC_BUFFERS $(filter FLOORPLAN_%,$(.VARIABLES))

# Stage inputs
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(VERILOG_FILES) $(LIB_FILES),$(SYNTH_VARS),yosys -V)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(LEVEL).v FORCE
	$(call stamp,$(BUILD)/synth/$(LEVEL).v flow/$(LEVEL)/floorplan.tcl $(OPENROAD_SCRIPT) $(VIEW_FILES),$(FLOORPLAN_VARS),openroad -version)
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(LEVEL).odb flow/scripts/scan.tcl $(OPENROAD_SCRIPT) $(VIEW_FILES),$(filter SCAN_%,$(.VARIABLES)),openroad -version)
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/scan/$(LEVEL).odb flow/$(LEVEL)/pdn.tcl $(OPENROAD_SCRIPT) $(VIEW_FILES),$(filter PDN_%,$(.VARIABLES)),openroad -version)
$(BUILD)/gpl/inputs.sha: $(BUILD)/pdn/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(LEVEL).odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(call hooks,gpl) $(OPENROAD_SCRIPT) $(VIEW_FILES) $(SDC_FILE),$(filter PLACE_% SCAN_%,$(.VARIABLES)),openroad -version)
$(BUILD)/dpl/inputs.sha: $(BUILD)/gpl/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/gpl/$(LEVEL).odb flow/scripts/detail_place.tcl $(call hooks,dpl) $(OPENROAD_SCRIPT) $(VIEW_FILES) $(SDC_FILE),$(filter PLACE_%,$(.VARIABLES)),openroad -version)
$(BUILD)/%/checks.sha: $(BUILD)/%/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/$*/$(LEVEL).odb flow/scripts/check_stage.tcl $(OPENROAD_SCRIPT) $(VIEW_FILES) $(SDC_FILE),,openroad -version)

# ============================================================================
# Synthesis
# ============================================================================

ORFS_RESULTS = $(ORFS_RUN)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_RUN)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(BUILD)/synth/$(LEVEL).v: $(BUILD)/synth/inputs.sha
	rm -rf $(ORFS_RUN)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FRM_ROOT)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(ORFS_RUN) do-yosys-canonicalize do-yosys > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD)/synth/$(LEVEL).v

# ============================================================================
# OpenROAD stages
# ============================================================================

# $(1) stage, $(2) script, $(3) input
define openroad_stage
$(BUILD)/$(1)/$(LEVEL).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ $(OPENROAD) $(2) > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
$(1): $(BUILD)/$(1)/$(LEVEL).odb
endef

$(eval $(call openroad_stage,floorplan,flow/$(LEVEL)/floorplan.tcl,$(BUILD)/synth/$(LEVEL).v))
$(eval $(call openroad_stage,scan,flow/scripts/scan.tcl,$(BUILD)/floorplan/$(LEVEL).odb))
$(eval $(call openroad_stage,pdn,flow/$(LEVEL)/pdn.tcl,$(BUILD)/scan/$(LEVEL).odb))
$(eval $(call openroad_stage,gpl,flow/scripts/global_place.tcl,$(BUILD)/pdn/$(LEVEL).odb))
$(eval $(call openroad_stage,dpl,flow/scripts/detail_place.tcl,$(BUILD)/gpl/$(LEVEL).odb))

place: dpl

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

.PHONY: cts grt route eco eco2 final gds views $(foreach stage,dpl cts grt route eco eco2 final,timing-$(stage))

# Stages from the tree on open both corners
CORNER_FILES = $(VIEW_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES) $(SDC_FILE) $(OPENROAD_SCRIPT) \
               flow/scripts/open_corners.tcl flow/scripts/rc.tcl
# Sorted, because the order of .VARIABLES changes with make's command line
CTS_VARS     = $(sort $(filter CTS_% SPARE_% PLACE_MAX_% PLACE_WIRE_%,$(.VARIABLES)))
GRT_VARS     = $(sort $(filter GRT_% DECAP_% PLACE_MAX_%,$(.VARIABLES)))
ROUTE_VARS   = $(sort $(filter ROUTE_%,$(.VARIABLES)))
ECO_VARS     = $(sort $(filter ECO_% ROUTE_% PLACE_MAX_%,$(.VARIABLES)))
FINAL_VARS   = $(sort $(filter FINAL_% SPARE_%,$(.VARIABLES)))

$(BUILD)/cts/inputs.sha: $(BUILD)/dpl/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/dpl/$(LEVEL).odb flow/scripts/cts.tcl $(call hooks,cts) flow/scripts/spare_cells.tcl $(CORNER_FILES),$(CTS_VARS),openroad -version)
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/cts/$(LEVEL).odb flow/scripts/global_route.tcl $(call hooks,grt) $(CORNER_FILES),$(GRT_VARS),openroad -version)
$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/grt/$(LEVEL).odb flow/scripts/route.tcl $(call hooks,route) $(CORNER_FILES),$(ROUTE_VARS),openroad -version)
# The repair after routing reads the parasitics that timing-route extracted
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(LEVEL).odb $(BUILD)/route/timing.rpt FORCE
	$(call stamp,$(BUILD)/route/$(LEVEL).odb $(BUILD)/route/$(LEVEL)_func.spef flow/scripts/eco.tcl $(call hooks,eco) $(CORNER_FILES),$(ECO_VARS),openroad -version)
# A second repair round on the first round's own extraction, taken by the
# finish when FINAL_ECO_STAGE names it
# A level may give that round a script of its own.
FINAL_ECO_STAGE ?= eco
ECO2_SCRIPT     ?= flow/scripts/eco.tcl
$(BUILD)/eco2/inputs.sha: $(BUILD)/eco/$(LEVEL).odb $(BUILD)/eco/timing.rpt FORCE
	$(call stamp,$(BUILD)/eco/$(LEVEL).odb $(BUILD)/eco/$(LEVEL)_func.spef $(ECO2_SCRIPT) $(call hooks,eco2) $(CORNER_FILES),$(ECO_VARS),openroad -version)
$(BUILD)/final/inputs.sha: $(BUILD)/$(FINAL_ECO_STAGE)/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/$(FINAL_ECO_STAGE)/$(LEVEL).odb flow/scripts/finish.tcl $(call hooks,final) $(CORNER_FILES),$(FINAL_VARS),openroad -version)

$(eval $(call openroad_stage,cts,flow/scripts/cts.tcl,$(BUILD)/dpl/$(LEVEL).odb))
$(eval $(call openroad_stage,grt,flow/scripts/global_route.tcl,$(BUILD)/cts/$(LEVEL).odb))
$(eval $(call openroad_stage,route,flow/scripts/route.tcl,$(BUILD)/grt/$(LEVEL).odb))
$(eval $(call openroad_stage,eco,flow/scripts/eco.tcl,$(BUILD)/route/$(LEVEL).odb))
$(eval $(call openroad_stage,eco2,$(ECO2_SCRIPT),$(BUILD)/eco/$(LEVEL).odb))
$(eval $(call openroad_stage,final,flow/scripts/finish.tcl,$(BUILD)/$(FINAL_ECO_STAGE)/$(LEVEL).odb))

# Slack of every mode at both corners, one session per mode
$(BUILD)/%/timing.sha: $(BUILD)/%/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/$*/$(LEVEL).odb flow/scripts/report_timing.tcl $(CORNER_FILES),,openroad -version)

define stage_timing
$(BUILD)/$(1)/timing.rpt: $(BUILD)/$(1)/timing.sha
	@rm -f $$@
	@for mode in $(MODES); do \
	  TIMING_MODE=$$$$mode STAGE_NAME=$(1) STAGE_INPUT=$(BUILD)/$(1)/$(LEVEL).odb \
	  $(OPENROAD) flow/scripts/report_timing.tcl > $(BUILD)/$(1)/timing_$$$$mode.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/timing_$$$$mode.log; exit 1; }; \
	  grep -h '^$(1) ' $(BUILD)/$(1)/timing_$$$$mode.log >> $$@.new; \
	done
	@mv $$@.new $$@
	@cat $$@
timing-$(1): $(BUILD)/$(1)/timing.rpt
endef

$(foreach stage,dpl cts grt route eco eco2 final,$(eval $(call stage_timing,$(stage))))

# Stream of the final database with the kit's layer map.  The technology
# file's LEF paths count from the DEF's folder, so KLayout runs there.
GDS_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
GDS_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# The SRAM's LEF names cells that its GDS leaves empty
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/final/$(LEVEL).lyt: $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD)/final \
	  --map-files $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.map

$(BUILD)/final/$(LEVEL).gds: $(BUILD)/final/$(LEVEL).odb $(BUILD)/final/$(LEVEL).lyt
	cd $(BUILD)/final && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL).def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(LEVEL).gds \
	  -rd tech_file=$(LEVEL).lyt -rd layer_map=$(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@grep -E "ERROR|WARN" $(BUILD)/final/gds.log | head -20 || true


# Views of the final block for the top, one session for each corner
VIEWS = $(BUILD)/views

$(VIEWS)/inputs.sha: $(BUILD)/final/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/final/$(LEVEL).odb flow/scripts/views.tcl flow/scripts/abstract_antenna.tcl flow/scripts/rc.tcl $(OPENROAD_SCRIPT) $(SDC_FILE) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES),,openroad -version)

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/inputs.sha
	@for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIB_FILES)" ;; \
	    typ)  libs="$(TYP_LIB_FILES)" ;; \
	    fast) libs="$(FAST_LIB_FILES)" ;; \
	  esac; \
	  STAGE_INPUT=$(BUILD)/final/$(LEVEL).odb VIEW_LEF=$@ VIEW_CORNER=$$corner \
	  VIEW_LIB=$(VIEWS)/$(LEVEL)_$$corner.lib CORNER_LIB_FILES="$$libs" \
	  $(OPENROAD) flow/scripts/views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done

# The top merges the block's GDS and reads its netlist from the same folder.
# A level whose hand-off GDS is made elsewhere names it in VIEWS_GDS.
VIEWS_GDS ?= $(BUILD)/final/$(LEVEL).gds
$(VIEWS)/$(LEVEL).gds: $(VIEWS_GDS)
	cp $< $@
$(VIEWS)/$(LEVEL).v: $(BUILD)/final/$(LEVEL).odb
	cp $(BUILD)/final/$(LEVEL).v $@

views: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).v

cts: timing-cts
grt: timing-grt
route: timing-route
eco: timing-eco
eco2: timing-eco2
final: timing-final
gds: $(BUILD)/final/$(LEVEL).gds

# ============================================================================
# Checks and slack, one session per mode
# ============================================================================

# $(1) stage
define stage_checks
$(BUILD)/$(1)/checks.rpt: $(BUILD)/$(1)/checks.sha
	@rm -f $$@
	@for mode in $(MODES); do \
	  CHECK_MODE=$$$$mode STAGE_NAME=$(1) STAGE_INPUT=$(BUILD)/$(1)/$(LEVEL).odb \
	  CHECK_REPORT=$(BUILD)/$(1)/check_$$$$mode.rpt \
	  $(OPENROAD) flow/scripts/check_stage.tcl > $(BUILD)/$(1)/check_$$$$mode.log 2>&1 \
	  || { grep -h FAIL $(BUILD)/$(1)/check_$$$$mode.log; exit 1; }; \
	done
	cat $(foreach m,$(MODES),$(BUILD)/$(1)/check_$(m).rpt) > $$@
	@cat $$@
checks-$(1): $(BUILD)/$(1)/checks.rpt
endef

$(eval $(call stage_checks,gpl))
$(eval $(call stage_checks,dpl))

# ============================================================================
# Inspection
# ============================================================================

# Any script on a stage's database: make -f flow/level.mk run STAGE=dpl SCRIPT=x.tcl
STAGE ?= dpl
INPUT ?= $(BUILD)/$(STAGE)/$(LEVEL).odb
run:
	STAGE_INPUT=$(INPUT) $(OPENROAD) $(SCRIPT)

# ============================================================================
# Views and picture of the placed level
# ============================================================================

# The abstract rests on the placed database: ideal clocks and placement
# parasitics, one session for each corner.
$(BUILD)/abstract/inputs.sha: $(BUILD)/dpl/$(LEVEL).odb FORCE
	$(call stamp,$(BUILD)/dpl/$(LEVEL).odb flow/scripts/abstract.tcl $(OPENROAD_SCRIPT) $(SDC_FILE) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES),,openroad -version)

VIEW = STAGE_INPUT=$(BUILD)/dpl/$(LEVEL).odb VIEW_LEF=$(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstract/inputs.sha
	$(VIEW) VIEW_CORNER=slow VIEW_LIB=$(BUILD)/abstract/$(LEVEL)_slow.lib CORNER_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/abstract/slow.log 2>&1 || { tail -20 $(BUILD)/abstract/slow.log; exit 1; }
	$(VIEW) VIEW_CORNER=typ  VIEW_LIB=$(BUILD)/abstract/$(LEVEL)_typ.lib  CORNER_LIB_FILES="$(TYP_LIB_FILES)" \
	  $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/abstract/typ.log 2>&1  || { tail -20 $(BUILD)/abstract/typ.log; exit 1; }
	$(VIEW) VIEW_CORNER=fast VIEW_LIB=$(BUILD)/abstract/$(LEVEL)_fast.lib CORNER_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/abstract/fast.log 2>&1 || { tail -20 $(BUILD)/abstract/fast.log; exit 1; }

abstract: $(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/dpl/$(LEVEL)_placed.png: $(BUILD)/dpl/$(LEVEL).odb flow/scripts/image.tcl
	STAGE_INPUT=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/scripts/image.tcl > $(BUILD)/dpl/image.log 2>&1 || { tail -20 $(BUILD)/dpl/image.log; exit 1; }

image: $(BUILD)/dpl/$(LEVEL)_placed.png
