# ============================================================================
# handoff.mk
# Hand-off folder of both levels
# ============================================================================

# The folder is assembled from the final and views folders of both levels,
# which views-top builds first.  make handoff HANDOFF_READY= takes the
# results as they stand.  The partition's views are those that the top
# merged (PART_VIEWS).
HANDOFF_READY      ?= views-top
HANDOFF             = build/handoff
HANDOFF_PART_FINAL ?= $(PART)/final
HANDOFF_PART_VIEWS ?= $(patsubst $(CURDIR)/%,%,$(TOP_PART_VIEWS))
HANDOFF_TOP_FINAL  ?= $(TOP)/final
HANDOFF_TOP_VIEWS  ?= $(TOP)/views

.PHONY: handoff

handoff: $(HANDOFF_READY)
	HANDOFF_OUT=$(HANDOFF) HANDOFF_PART_FINAL=$(HANDOFF_PART_FINAL) HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS) \
	  HANDOFF_TOP_FINAL=$(HANDOFF_TOP_FINAL) HANDOFF_TOP_VIEWS=$(HANDOFF_TOP_VIEWS) scripts/handoff.sh
