# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts them.

CI_STEPS := ci-model ci-vectors ci-bench-top ci-bench-tile ci-flow ci-equivalence ci-floorplan-check ci-early-tile \
	ci-early-top ci-top-floorplan-check
CI_LOG := build/ci

.PHONY: ci ci-model ci-vectors ci-bench-top ci-bench-tile ci-early-top ci-top-floorplan-check

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest model/tests -q

ci-bench-top:
	signoff run signoff/galloon_mxu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_top

ci-bench-tile:
	signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_tile

ci-vectors:
	python3 model/gen_cases.py --check

# The top is placed on the tile's routed views, and its early checks read the tile's Liberty at
# every corner, so this step builds the tile to its views first.
ci-early-top: mxu_tile-abstract build/galloon_mxu/detail_place.odb
	signoff run signoff/galloon_mxu.toml --early build/galloon_mxu/detail_place.def --out build/signoff/ci_early_top

ci-top-floorplan-check: build/galloon_mxu/reports/top_floorplan_check.txt
