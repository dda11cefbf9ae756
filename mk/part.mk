# ============================================================================
# part.mk
# Partition stages from synthesis to views
# ============================================================================

synth-part:
	$(LEVEL_FLOW) LEVEL=frm_part synth

place-part:
	$(LEVEL_FLOW) LEVEL=frm_part place checks-dpl abstract image

.PHONY: cts-part route-part finish-part gds-part views-part

cts-part:
	$(LEVEL_FLOW) LEVEL=frm_part cts

route-part:
	$(LEVEL_FLOW) LEVEL=frm_part grt route eco eco2

finish-part:
	$(LEVEL_FLOW) LEVEL=frm_part final

gds-part:
	$(LEVEL_FLOW) LEVEL=frm_part gds

views-part:
	$(LEVEL_FLOW) LEVEL=frm_part views

# Synthesis and global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow:
	$(LEVEL_FLOW) LEVEL=frm_part gpl checks-gpl

