# =============================================================================
# ci.mk : continuous integration targets
# =============================================================================

CI_STEPS = ci-cases ci-function ci-status ci-flow

.PHONY: ci $(CI_STEPS)

# Every step runs; the closing line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Committed stimulus and expected streams are what the generator writes
ci-cases:
	python3 model/reference/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Lock, design, bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The same on release 1.4's patched copy
ci-status: status-src
	signoff run $(R14_SIGNOFF) --only design,bench,coverage,mutants --out build/signoff/ci-status

# Synthesis through global placement, with the early sign-off and floorplan checks
ci-flow:
	bash .ci/flow.sh
