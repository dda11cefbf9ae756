# ============================================================================
# verify.mk
# Testbench, coverage and mutant runs
# ============================================================================

VERIFY      = build/verify
VERIFY_JOBS ?= 3
VERIFY_RUN  = signoff run -j $(VERIFY_JOBS)

.PHONY: bench mutants mutants-part mutants-top coverage coverage-part coverage-top

# Both levels run the same bench, so one run of it serves
bench:
	$(VERIFY_RUN) signoff/frm_top.toml --only lock,design,bench --out $(VERIFY)/bench

mutants: mutants-part mutants-top

mutants-part:
	$(VERIFY_RUN) signoff/frm_part.toml --only lock,design,bench,mutants --out $(VERIFY)/mutants_part

mutants-top:
	$(VERIFY_RUN) signoff/frm_top.toml --only lock,design,bench,mutants --out $(VERIFY)/mutants_top

coverage: coverage-part coverage-top

coverage-part:
	$(VERIFY_RUN) signoff/frm_part.toml --only lock,design,coverage --out $(VERIFY)/coverage_part

coverage-top:
	$(VERIFY_RUN) signoff/frm_top.toml --only lock,design,coverage --out $(VERIFY)/coverage_top
