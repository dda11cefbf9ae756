# ============================================================================
# top.mk
# Top-level stages from synthesis to views
# ============================================================================

synth-top:
	$(LEVEL_FLOW) LEVEL=frm_top synth

place-top: place-part
	$(LEVEL_FLOW) LEVEL=frm_top place image
	-$(LEVEL_FLOW) LEVEL=frm_top checks-dpl

