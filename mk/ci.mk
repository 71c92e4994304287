CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function-slice ci-function-top ci-bench-x ci-early-slice ci-early-top test

# the test command: sign-off's function checks at both levels with coverage and mutants, the bench
# with the RTL's explicit X given values at run time, the slice through global placement, the early
# constraint checks of both levels and the floorplan check
test: ci

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in ci-function-slice ci-function-top ci-bench-x ci-flow ci-early-slice ci-early-top; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step: PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "$$step: FAIL"; tail -30 $(CI_OUT)/$$step.log; \
	  fi; \
	  grep -E "^SIGNOFF|^(PASS|FAIL|OPEN) " $(CI_OUT)/$$step.log | sed 's/^/  /' || true; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function-slice:
	signoff run signoff/gro_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/gro_slice.function

ci-function-top:
	signoff run signoff/gro_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/gro_top.function

ci-bench-x:
	$(MAKE) --no-print-directory bench-x

ci-early-slice: $(PD)/gro_slice/4_place.odb
	signoff run signoff/gro_slice.toml -j $(SIGNOFF_JOBS) --early $(PD)/gro_slice/4_place.odb --out $(CI_OUT)/gro_slice.early

ci-early-top: $(PD)/gro_top/synth.v abstract-slice
	signoff run signoff/gro_top.toml -j $(SIGNOFF_JOBS) --early $(PD)/gro_top/synth.v --out $(CI_OUT)/gro_top.early
