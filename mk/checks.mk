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

# Shift through every chain of the placed partition and of the placed top
# with its four partition netlists
scan-shift: place-top
	scripts/scan_shift.sh frm_part
	scripts/scan_shift.sh frm_top

# The shift must fail on a partition netlist with a flop cut out of chain 5
test-scan-shift: place-part
	scripts/scan_shift_selftest.sh

# ============================================================================
# Sign-off
# ============================================================================

# Runs what the layouts built so far allow and names what is not built yet.
# Every run goes ahead, and the target fails if any of them failed.
SIGNOFF_RUNS = \
  "signoff/frm_part.toml --only lock,design,bench --out build/signoff/frm_part" \
  "signoff/frm_part.toml --early $(PART)/dpl/frm_part.odb" \
  "signoff/frm_top.toml --only lock,design,bench --out build/signoff/frm_top" \
  "signoff/frm_top.toml --early $(TOP)/dpl/frm_top.odb"

signoff: place-top
	@failed=0; for run in $(SIGNOFF_RUNS); do \
	  echo "signoff run $$run"; signoff run -j $(NUM_CORES) $$run || failed=1; \
	done; \
	echo "not built yet: clock tree, routing, fill and build/*/final (odb, gds), so the"; \
	echo "whole runs (timing, layout, decks, levels, power) wait for them"; \
	exit $$failed

