# Release 1.1: the ECO's sign-off, its own checks and its release run.
# Release 1.0's targets (signoff, own-checks, release) stay as they are.

# Own checks on the ECO'd design, in order: the model comparisons read the
# whole sign-off run's parasitics, so signoff11 runs them after it
ECO_OWN_CHECKS = eco-frozen eco-diff-selftest eco-overflow eco-overflow-selftest eco-reset-random \
  handoff-eco lef-pins-compare lef-pins-compare-selftest \
  model-compare-eco model-compare-eco-selftest model-compare-shift model-compare-shift-selftest \
  eco-check-withdrawn eco-reset-x eco-reset-x-selftest eco-scan-shift eco-scan-shift-selftest \
  equiv-eco equiv-eco-selftest equiv-eco-constrained equiv-eco-constrained-selftest \
  eco-flat-timing eco-flat-timing-selftest

.PHONY: signoff11 eco-own-checks release11
eco-own-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.1 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.1 passed: $(ECO_OWN_CHECKS)"

# The partition's run comes first, since the top's reads its report
signoff11:
	$(MAKE) views-part eco-top
	@failed=""; \
	signoff run signoff/tieq_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed tieq_part"; \
	signoff run signoff/tieq_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed tieq_top_eco"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "sign-off of release 1.1 failed:$$failed"; exit 1; fi

# From a clean checkout with an empty build folder, as release 1.0's
release11:
	@test -z "$$(git status --porcelain)" || { echo "release11: the checkout has changes"; exit 1; }
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null | grep -v '^macros$$')" || { echo "release11: $(BUILD)/ is not empty"; exit 1; }
	@echo "release 1.1 of $$(git rev-parse --short HEAD), started $$(date -u '+%F %T')"
	$(MAKE) signoff11 SIGNOFF_ARGS=--release
	@echo "RELEASE PASS 1.1 $$(git rev-parse --short HEAD), ended $$(date -u '+%F %T')"
