# ============================================================================
# checks.mk
# Project checks and the sign-off runs
# ============================================================================

FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: place-part
	CHECK_SETTINGS=flow/frm_part/config.mk CHECK_DATABASE=$(PART)/dpl/frm_part.odb \
	  CHECK_GLOBAL_DATABASE=$(PART)/gpl/frm_part.odb $(FLOORPLAN_CHECK) > $(PART)/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|check_floorplan" $(PART)/check_floorplan.log; exit 1; }
	@grep -E "^(utilization|core|scan|check_floorplan)" $(PART)/check_floorplan.log

check-floorplan-top: place-top
	CHECK_SETTINGS=flow/frm_top/config.mk CHECK_DATABASE=$(TOP)/dpl/frm_top.odb \
	  openroad -exit -no_init scripts/check_floorplan_top.tcl > $(TOP)/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|check_floorplan" $(TOP)/check_floorplan.log; exit 1; }
	@grep -E "^(north|south|scan|check_floorplan)" $(TOP)/check_floorplan.log

# The check must fail on a settings file that puts the pins north and the
# utilization at 60%
test-check-floorplan: place-part
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.mk CHECK_DATABASE=$(PART)/dpl/frm_part.odb \
	    CHECK_GLOBAL_DATABASE=$(PART)/gpl/frm_part.odb $(FLOORPLAN_CHECK) > $(PART)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a wrong settings file"; exit 1; \
	fi
	@grep -q "FLOORPLAN_PIN_SIDE is north" $(PART)/check_floorplan_bad.log
	@grep -q "FLOORPLAN_UTILIZATION is 60" $(PART)/check_floorplan_bad.log
	@echo "check_floorplan rejects tests/cases/floorplan_wrong_settings.mk:"
	@grep FAIL $(PART)/check_floorplan_bad.log

# Shift through every chain of the final partition netlist and of the final
# top netlist with its four partition instances
scan-shift:
	scripts/scan_shift.sh frm_part
	scripts/scan_shift.sh frm_top

# The shift must fail on a partition netlist with a flop cut out of chain 5
test-scan-shift:
	scripts/scan_shift_selftest.sh

# ============================================================================
# Final-layout checks
# ============================================================================

# Final folders of both levels, and the partition's views that the top was
# built with.  A frozen copy can stand in for any of them
# (make decap-part CHECK_PART_FINAL=build/part_r05).
CHECK_PART_FINAL ?= $(PART)/final
CHECK_PART_VIEWS ?= $(TOP_PART_VIEWS)
CHECK_TOP_FINAL  ?= $(TOP)/final
CHECK_OUT         = build/checks
CHECK_ROAD        = openroad -exit -no_init -no_splash -threads 1
PYTHON_EXE       ?= python3

# The top linked with its four partitions, or FLAT_TOP=frm_part for the
# partition alone
FLAT_TOP ?= frm_top

.PHONY: flat-timing tm2-spacing-part tm2-spacing-top spares-part spares-top decap-part decap-top \
        bist-netlist

flat-timing:
	FLAT_TOP=$(FLAT_TOP) FLAT_PART_DIR=$(CHECK_PART_FINAL) FLAT_PART_VIEWS=$(CHECK_PART_VIEWS) \
	  FLAT_TOP_DIR=$(CHECK_TOP_FINAL) FLAT_OUT=$(CHECK_OUT)/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

tm2-spacing-part:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_PART_FINAL)/frm_part.gds

# The hand-off GDS, merged with the partitions
tm2-spacing-top:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_TOP_FINAL)/frm_top_filled.gds

spares-part:
	CHECK_DATABASE=$(CHECK_PART_FINAL)/frm_part.odb $(CHECK_ROAD) scripts/check_spares.tcl

spares-top:
	CHECK_DATABASE=$(CHECK_TOP_FINAL)/frm_top.odb $(CHECK_ROAD) scripts/check_spares.tcl

decap-part:
	CHECK_DATABASE=$(CHECK_PART_FINAL)/frm_part.odb $(CHECK_ROAD) scripts/check_decap.tcl

decap-top:
	CHECK_DATABASE=$(CHECK_TOP_FINAL)/frm_top.odb $(CHECK_ROAD) scripts/check_decap.tcl

# Antenna figures of each level's abstract.  The top's partition pins are
# summed from the partition abstract that the top was built with.
.PHONY: abstract-antenna-part abstract-antenna-top

abstract-antenna-part:
	CHECK_DATABASE=$(CHECK_PART_FINAL)/frm_part.odb CHECK_LEF=$(CHECK_PART_VIEWS)/frm_part.lef \
	  $(CHECK_ROAD) scripts/check_abstract_antenna.tcl

abstract-antenna-top:
	CHECK_DATABASE=$(CHECK_TOP_FINAL)/frm_top.odb CHECK_LEF=$(TOP)/views/frm_top.lef \
	  CHECK_PART_LEF=$(CHECK_PART_VIEWS)/frm_part.lef $(CHECK_ROAD) scripts/check_abstract_antenna.tcl

# Memory BIST on the final netlists of both levels, from a random start and
# from the reset state
bist-netlist:
	CHECK_PART_FINAL=$(CHECK_PART_FINAL) CHECK_TOP_FINAL=$(CHECK_TOP_FINAL) \
	  scripts/bist_netlist.sh random reset

# ============================================================================
# Checks of the checks
# ============================================================================

# Each check must fail on its bad input from tests/cases, with the message
# that names the fault.  Bad inputs are written under build/checks/tests.
TEST_OUT = $(CHECK_OUT)/tests

# $(1) pattern, $(2) the check's output, which must hold a matching line
comma  := ,
expect  = grep -q '$(1)' $(2) || { cat $(2); echo "no line of $(2) matches '$(1)'"; exit 1; }

.PHONY: test-checks test-flat-timing test-tm2-spacing test-spares test-decap test-bist-netlist

test-checks: test-flat-timing test-tm2-spacing test-spares test-decap test-bist-netlist test-abstract-antenna test-scan-shift

# The partition alone: func and mbist lose 50 nets' parasitics, and shift has
# no SPEF at all.  The top: the partition's views hold another netlist and
# no fast Liberty.
test-flat-timing:
	@mkdir -p $(TEST_OUT)
	tests/cases/flat_timing_cut_spef.sh $(CHECK_PART_FINAL) $(TEST_OUT)/flat_timing_views
	@if FLAT_TOP=frm_part FLAT_PART_DIR=$(TEST_OUT)/flat_timing_views FLAT_OUT=$(TEST_OUT)/flat_timing \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(TEST_OUT)/flat_timing.log 2>&1; then \
	  cat $(TEST_OUT)/flat_timing.log; echo "flat_timing passed SPEFs with nets cut out"; exit 1; \
	fi
	@$(call expect,^FAIL flat_timing func slow: .*over 10 unannotated nets.*50 unannotated nets,$(TEST_OUT)/flat_timing.log)
	@$(call expect,^FAIL flat_timing shift slow: cannot read .*/frm_part_shift.spef$$,$(TEST_OUT)/flat_timing.log)
	@echo "flat_timing rejects tests/cases/flat_timing_cut_spef.sh:"
	@grep '^FAIL' $(TEST_OUT)/flat_timing.log
	tests/cases/flat_timing_stale_views.sh $(CHECK_PART_VIEWS) $(TEST_OUT)/flat_timing_stale_views
	@if FLAT_TOP=frm_top FLAT_PART_DIR=$(CHECK_PART_FINAL) FLAT_PART_VIEWS=$(TEST_OUT)/flat_timing_stale_views \
	    FLAT_TOP_DIR=$(CHECK_TOP_FINAL) FLAT_OUT=$(TEST_OUT)/flat_timing_top \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(TEST_OUT)/flat_timing_top.log 2>&1; then \
	  cat $(TEST_OUT)/flat_timing_top.log; echo "flat_timing passed the views of another run"; exit 1; \
	fi
	@$(call expect,^FAIL flat_timing func slow: .* and .* hold different frm_part netlists$$,$(TEST_OUT)/flat_timing_top.log)
	@$(call expect,^FAIL flat_timing func fast: cannot read .*/frm_part_fast.lib$$,$(TEST_OUT)/flat_timing_top.log)
	@echo "flat_timing rejects tests/cases/flat_timing_stale_views.sh:"
	@grep '^FAIL' $(TEST_OUT)/flat_timing_top.log

# Two pairs break TM2.bR, at (30, 8) and at (692, 30), and three pass
test-tm2-spacing:
	@mkdir -p $(TEST_OUT)
	$(PYTHON_EXE) tests/cases/tm2_spacing_layout.py $(TEST_OUT)/tm2_spacing.gds
	@if $(PYTHON_EXE) scripts/tm2_spacing.py $(TEST_OUT)/tm2_spacing.gds > $(TEST_OUT)/tm2_spacing.log 2>&1; then \
	  cat $(TEST_OUT)/tm2_spacing.log; echo "tm2_spacing passed a layout with two violations"; exit 1; \
	fi
	@$(call expect,^FAIL tm2_spacing: 4.00 um apart for 60.00 um at (30.00$(comma) 8.00),$(TEST_OUT)/tm2_spacing.log)
	@$(call expect,^FAIL tm2_spacing: 4.00 um apart for 60.00 um at (692.00$(comma) 30.00),$(TEST_OUT)/tm2_spacing.log)
	@$(call expect,^FAIL tm2_spacing: 2 places under 5 um,$(TEST_OUT)/tm2_spacing.log)
	@echo "tm2_spacing rejects tests/cases/tm2_spacing_layout.py:"
	@cat $(TEST_OUT)/tm2_spacing.log

# Spare groups east of x = 900 um removed, and one spare input cut
test-spares:
	@mkdir -p $(TEST_OUT)
	CASE_INPUT=$(CHECK_PART_FINAL)/frm_part.odb CASE_OUTPUT=$(TEST_OUT)/spares.odb \
	  $(CHECK_ROAD) tests/cases/spares_east_removed.tcl > $(TEST_OUT)/spares_case.log 2>&1 \
	  || { tail -5 $(TEST_OUT)/spares_case.log; exit 1; }
	@if CHECK_DATABASE=$(TEST_OUT)/spares.odb CHECK_SPARE_MAP=$(CHECK_PART_FINAL)/spare_cells.txt \
	    $(CHECK_ROAD) scripts/check_spares.tcl > $(TEST_OUT)/spares.log 2>&1; then \
	  cat $(TEST_OUT)/spares.log; echo "check_spares passed a partition without its eastern spares"; exit 1; \
	fi
	@$(call expect,^FAIL spare_area: [0-9]* groups.*at least 1.5%,$(TEST_OUT)/spares.log)
	@$(call expect,^FAIL spare_distance: [0-9]* flops$(comma) [1-9][0-9]* farther than 150 um,$(TEST_OUT)/spares.log)
	@$(call expect,^FAIL spare_inputs: 1 of .* not tied: spare_0_1/A$$,$(TEST_OUT)/spares.log)
	@echo "check_spares rejects tests/cases/spares_east_removed.tcl:"
	@cat $(TEST_OUT)/spares.log

# No decap west of x = 700 um
test-decap:
	@mkdir -p $(TEST_OUT)
	CASE_INPUT=$(CHECK_PART_FINAL)/frm_part.odb CASE_OUTPUT=$(TEST_OUT)/decap.odb \
	  $(CHECK_ROAD) tests/cases/decap_west_removed.tcl > $(TEST_OUT)/decap_case.log 2>&1 \
	  || { tail -5 $(TEST_OUT)/decap_case.log; exit 1; }
	@if CHECK_DATABASE=$(TEST_OUT)/decap.odb $(CHECK_ROAD) scripts/check_decap.tcl > $(TEST_OUT)/decap.log 2>&1; then \
	  cat $(TEST_OUT)/decap.log; echo "check_decap passed a partition without western decap"; exit 1; \
	fi
	@$(call expect,^FAIL decap_share: [0-9.]*%$(comma) at least 60%,$(TEST_OUT)/decap.log)
	@echo "check_decap rejects tests/cases/decap_west_removed.tcl:"
	@cat $(TEST_OUT)/decap.log

# One gate load left out of the partition's hand sum
.PHONY: test-abstract-antenna

test-abstract-antenna:
	@mkdir -p $(TEST_OUT)
	@if ANTENNA_DROP_LOAD=1 CHECK_DATABASE=$(CHECK_PART_FINAL)/frm_part.odb CHECK_LEF=$(CHECK_PART_VIEWS)/frm_part.lef \
	    $(CHECK_ROAD) scripts/check_abstract_antenna.tcl > $(TEST_OUT)/abstract_antenna.log 2>&1; then \
	  cat $(TEST_OUT)/abstract_antenna.log; echo "check_abstract_antenna passed a sum with a load left out"; exit 1; \
	fi
	@$(call expect,^FAIL abstract_antenna: pin .* gate area [0-9.]* in the abstract$(comma) [0-9.]* by hand$$,$(TEST_OUT)/abstract_antenna.log)
	@echo "check_abstract_antenna rejects a sum with one load dropped:"
	@grep -E 'dropped|^FAIL' $(TEST_OUT)/abstract_antenna.log

# Bit 13 of partition 2's even slip macro stuck at 1: macro 7 fails and the
# other 13 pass
test-bist-netlist:
	@mkdir -p $(TEST_OUT)
	@if BIST_PATCH=tests/cases/bist_stuck_bit.patch BIST_OUT=$(TEST_OUT)/bist_netlist \
	    CHECK_PART_FINAL=$(CHECK_PART_FINAL) CHECK_TOP_FINAL=$(CHECK_TOP_FINAL) \
	    scripts/bist_netlist.sh random > $(TEST_OUT)/bist_netlist.log 2>&1; then \
	  cat $(TEST_OUT)/bist_netlist.log; echo "bist_netlist passed a macro with a stuck bit"; exit 1; \
	fi
	@$(call expect,^BIST macro  7  partition 2 slip even  *FAIL$$,$(TEST_OUT)/bist_netlist.log)
	@$(call expect,^BIST FAIL: 1 of 14 macros failed$(comma) 0 other errors$$,$(TEST_OUT)/bist_netlist.log)
	@test $$(grep -c '^BIST macro .* PASS$$' $(TEST_OUT)/bist_netlist.log) -eq 13 \
	  || { cat $(TEST_OUT)/bist_netlist.log; echo "bist_netlist did not pass the other 13 macros"; exit 1; }
	@echo "bist_netlist rejects tests/cases/bist_stuck_bit.patch:"
	@grep -E '^BIST (macro  7|FAIL)' $(TEST_OUT)/bist_netlist.log

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the checkout to GDS and views, both sign-off runs whole,
# and the project's own checks.  The top's run, the longest, goes alongside
# the own checks, after the partition's run, whose report its levels check
# reads.  Every step goes ahead when another fails, and the
# table at the end gives each result.  It takes hours.
SIGNOFF_LOGS  = build/signoff/steps
SIGNOFF_TABLE = $(SIGNOFF_LOGS)/summary.txt

# The build steps call make by name rather than through $(MAKE), so that
# make -n lists them instead of running their flows.
SIGNOFF_MAKE = make --no-print-directory

SIGNOFF_PART_BUILD = place-part cts-part route-part finish-part gds-part views-part
SIGNOFF_TOP_BUILD  = place-top cts-top route-top finish-top gds-top views-top

# A step passes on exit 0, and a sign-off run only with SIGNOFF PASS: OPEN
# leaves the design short of sign-off too.
define SIGNOFF_STEP
step() { \
  name=$$1; shift; echo "signoff step $$name: $$*"; start=$$(date +%s); \
  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/$$name.log | tail -1 | cut -d' ' -f2); \
  if [ -n "$$verdict" ] && [ "$$verdict" != PASS ]; then result=$$verdict; fi; \
  printf '%-22s %-7s %6s min  %s\n' $$name $$result $$(( ($$(date +%s) - start) / 60 )) \
    $(SIGNOFF_LOGS)/$$name.log >> $(SIGNOFF_TABLE); \
  echo "  $$result"; \
}
endef

.PHONY: signoff

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@printf '%-22s %-7s %10s  %s\n' step result time log > $(SIGNOFF_TABLE)
	@$(SIGNOFF_STEP); \
	step build-part             $(SIGNOFF_MAKE) $(SIGNOFF_PART_BUILD); \
	step build-top              $(SIGNOFF_MAKE) $(SIGNOFF_TOP_BUILD); \
	step signoff-part           signoff run -j $(NUM_CORES) signoff/frm_part.toml --out build/signoff/frm_part; \
	step signoff-top            signoff run -j $(NUM_CORES) signoff/frm_top.toml -D part_views=$(PART)/views \
	                              --out build/signoff/frm_top & \
	step flat-timing            $(SIGNOFF_MAKE) flat-timing; \
	step tm2-spacing-part       $(SIGNOFF_MAKE) tm2-spacing-part; \
	step tm2-spacing-top        $(SIGNOFF_MAKE) tm2-spacing-top; \
	step spares-part            $(SIGNOFF_MAKE) spares-part; \
	step spares-top             $(SIGNOFF_MAKE) spares-top; \
	step decap-part             $(SIGNOFF_MAKE) decap-part; \
	step decap-top              $(SIGNOFF_MAKE) decap-top; \
	step abstract-antenna-part  $(SIGNOFF_MAKE) abstract-antenna-part; \
	step abstract-antenna-top   $(SIGNOFF_MAKE) abstract-antenna-top; \
	step xcheck                 scripts/xcheck.sh; \
	step xcheck-netlists        scripts/xcheck.sh $(PART)/final/frm_part.v $(TOP)/final/frm_top.v; \
	step bist-netlist           $(SIGNOFF_MAKE) bist-netlist; \
	step scan-shift-part        scripts/scan_shift.sh frm_part; \
	step scan-shift-top         scripts/scan_shift.sh frm_top; \
	step test-scan-shift        scripts/scan_shift_selftest.sh; \
	step check-floorplan        $(SIGNOFF_MAKE) check-floorplan; \
	step check-floorplan-top    $(SIGNOFF_MAKE) check-floorplan-top; \
	wait
	@echo
	@cat $(SIGNOFF_TABLE)
	@grep -h '^FAIL' $(SIGNOFF_LOGS)/*.log | head -40 || true
	@! grep -qE '^\S+ +(FAIL|OPEN|ERROR) ' $(SIGNOFF_TABLE)
