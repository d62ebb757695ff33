# CONTINUOUS INTEGRATION
# The steps run side by side in three lanes, each into a log of its own in build/ci. Every step runs
# even when another has failed, the log of each failed step is printed at the end, and the last line
# counts the steps.

CI_STEPS := ci-model ci-vectors ci-bench-top ci-bench-tile ci-flow ci-equivalence ci-floorplan-check ci-early-tile \
	ci-early-top ci-top-floorplan-check
CI_LOG := build/ci
SIGNOFF_CORES ?= $(THREADS)

.PHONY: ci ci-model ci-vectors ci-bench-top ci-bench-tile ci-early-top ci-top-floorplan-check

ci-model:
	python3 -m pytest model/tests -q

ci-bench-top:
	signoff run signoff/galloon_mxu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_bench_top

ci-bench-tile:
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_bench_tile

ci-vectors:
	python3 model/gen_cases.py --check

# The top is placed on the tile's routed views, and its early checks read the tile's Liberty at
# every corner, so this step builds the tile to its views first.
ci-early-top: mxu_tile-abstract build/galloon_mxu/detail_place.odb
	signoff run signoff/galloon_mxu.toml -j $(SIGNOFF_CORES) --early build/galloon_mxu/detail_place.def \
		--out build/signoff/ci_early_top

ci-top-floorplan-check: build/galloon_mxu/reports/top_floorplan_check.txt

# SHARED BUILDS
# Builds that several steps read are made once, as jobs of their own that the count leaves out. They
# start as prerequisites of the steps, not as goals.
CI_BUILDS := ci-tile-placed ci-tile-views ci-top-placed

ci-tile-placed: $(TILE)/floorplan.odb $(TILE)/scan_stitch.odb $(TILE)/bad/floorplan.odb $(TILE)/bad/placed.odb
ci-tile-views: mxu_tile-abstract
ci-top-placed: build/galloon_mxu/detail_place.odb
.PHONY: $(CI_BUILDS)

ci_needs_ci-flow := ci-tile-placed
ci_needs_ci-equivalence := ci-tile-placed
ci_needs_ci-floorplan-check := ci-tile-placed
ci_needs_ci-early-tile := ci-tile-placed
ci_needs_ci-tile-views := ci-tile-placed
ci_needs_ci-top-placed := ci-tile-views
ci_needs_ci-early-top := ci-top-placed
ci_needs_ci-top-floorplan-check := ci-top-placed

# THREADS
# The mutant check of the top is the longest step and mostly waits on one process, so it has a lane
# and a few cores of its own from the start. The layout lane keeps the flow's thread count where the
# machine has room for it, and the third lane takes the cores that are left.
CI_CORES := $(shell nproc)
CI_BENCH_CORES := $(shell echo $$(( $(CI_CORES) / 3 < 1 ? 1 : ($(CI_CORES) / 3 > 4 ? 4 : $(CI_CORES) / 3) )))
CI_LAYOUT_THREADS := $(shell n=$$(( $(CI_CORES) - $(CI_BENCH_CORES) - 3 )); \
	echo $$(( n < 1 ? 1 : (n > $(THREADS) ? $(THREADS) : n) )))
CI_SIDE_THREADS := $(shell n=$$(( $(CI_CORES) - $(CI_BENCH_CORES) - $(CI_LAYOUT_THREADS) )); echo $$(( n < 1 ? 1 : n )))

CI_LAYOUT_LANE := ci-tile-placed ci-tile-views ci-top-placed ci-early-top
CI_SIDE_LANE := ci-model ci-vectors ci-bench-tile ci-flow ci-equivalence ci-floorplan-check ci-early-tile \
	ci-top-floorplan-check

ci_threads_ci-bench-top := $(CI_BENCH_CORES)
ci_signoff_cores_ci-bench-top := $(CI_BENCH_CORES)
ci_nice_ci-bench-top := 0
$(foreach job,$(CI_LAYOUT_LANE),$(eval ci_threads_$(job) := $(CI_LAYOUT_THREADS)))
$(foreach job,$(CI_SIDE_LANE),$(eval ci_threads_$(job) := $(CI_SIDE_THREADS)))

# The top's mutant check grows two processes to about 5 GB each; in the CI run of commit ee2d79d on a
# 47 GB machine without swap at least 31 GB stayed available. Sign-off beside it gets two cores,
# because each core holds a timing session of about 0.8 GB.
$(foreach job,$(CI_LAYOUT_LANE) $(CI_SIDE_LANE),$(eval ci_signoff_cores_$(job) := 2))

# The two other lanes run at a lower priority. With them at the same priority the top's mutant check
# took 1,285 s against 1,170 s alone, because its one long process shared its core on a full machine.
# They finish long before it.
$(foreach job,$(CI_LAYOUT_LANE) $(CI_SIDE_LANE),$(eval ci_nice_$(job) := 10))

# LANES
# Each job waits for the one before it in its lane, and for the builds that it needs.
ci_result = $(CI_LOG)/$(1).result
ci_after = $(if $(word 2,$(1)),$(eval $(call ci_result,$(word 2,$(1))): | $(call ci_result,$(word 1,$(1)))) \
	$(call ci_after,$(wordlist 2,$(words $(1)),$(1))))

$(call ci_after,$(CI_LAYOUT_LANE))
$(call ci_after,$(CI_SIDE_LANE))
$(foreach job,$(CI_STEPS) $(CI_BUILDS),$(foreach build,$(ci_needs_$(job)), \
	$(eval $(call ci_result,$(job)): | $(call ci_result,$(build)))))

# JOBS
# A job whose build failed fails at once, without building it again beside the lane that owns it.
# The job's make is run without the jobserver, so that it never runs two recipes at once.
$(CI_LOG)/%.result:
	@start=$$(date +%s); status=0; \
	for build in $(ci_needs_$*); do \
	  grep -q '^passed' $(CI_LOG)/$$build.result 2>/dev/null || { echo "$$build failed, see $(CI_LOG)/$$build.log"; status=1; }; \
	done > $(CI_LOG)/$*.log; \
	if [ $$status -eq 0 ]; then \
	  MAKEFLAGS= nice -n $(ci_nice_$*) $(MAKE) --no-print-directory THREADS=$(ci_threads_$*) SIGNOFF_CORES=$(ci_signoff_cores_$*) $* \
	    >> $(CI_LOG)/$*.log 2>&1 || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $@; \
	echo "=== $* $$result, $$seconds s, done at $$(($$(date +%s) - $$(cat $(CI_LOG)/start))) s"

ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@date +%s > $(CI_LOG)/start
	@echo "lanes: top bench on $(CI_BENCH_CORES) cores, layout on $(CI_LAYOUT_THREADS) threads and the rest on $(CI_SIDE_THREADS)," \
	  "at nice 10 and with two cores for sign-off, of $(CI_CORES)"
	@$(MAKE) --no-print-directory -j 3 $(foreach step,$(CI_STEPS),$(call ci_result,$(step))) || true
	@for build in $(CI_BUILDS); do \
	  if [ -f $(CI_LOG)/$$build.result ] && ! grep -q '^passed' $(CI_LOG)/$$build.result; then \
	    echo "=== $$build FAILED, its log:"; cat $(CI_LOG)/$$build.log; \
	  fi; \
	done
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^passed' $(CI_LOG)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED, its log:"; cat $(CI_LOG)/$$step.log 2>/dev/null || echo "no log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
