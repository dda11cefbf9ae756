# ============================================================================
# Makefile
# Builds, checks and sign-off of both levels
# ============================================================================

export NUM_CORES ?= 4

LEVEL_FLOW = $(MAKE) --no-print-directory -f flow/level.mk
PART       = build/frm_part
TOP        = build/frm_top

.PHONY: all clean ci

all: place-part place-top check-floorplan check-floorplan-top

include mk/part.mk
include mk/top.mk
include mk/handoff.mk
include mk/checks.mk
include mk/verify.mk

clean:
	rm -rf $(PART) $(TOP) build/signoff build/handoff

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci

ci:
	bash scripts/ci.sh
