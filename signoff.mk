# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the tile and then on the top, and
# the project's own checks. It runs outside CI. Once the prerequisites have passed, every step runs
# even after a failure, and the last line counts them.

SIGNOFF_STEPS := signoff-tile signoff-top check-all handoff

.PHONY: signoff signoff-prerequisites signoff-tile signoff-top

# PREREQUISITES
# A whole run takes more than an hour and its last step needs pytest, so what it needs is checked
# before the first step. A full build takes about 13 GB, and the top's checks need about 40 GB of
# memory and swap together (see signoff-top).
SIGNOFF_COMMANDS := signoff openroad yosys klayout sta verilator tclsh python3 $(TOOL_COMMANDS)
SIGNOFF_MEMORY_GB ?= 40
SIGNOFF_DISK_GB ?= 15

signoff-prerequisites:
	@SIGNOFF_MEMORY_GB=$(SIGNOFF_MEMORY_GB) SIGNOFF_DISK_GB=$(SIGNOFF_DISK_GB) checks/prerequisites.sh $(SIGNOFF_COMMANDS)

signoff: signoff-prerequisites
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each run records its main figures in runs/signoff.csv, which is committed after it. A release run
# (signoff run --release at each level) compares its figures with that record, so it runs on its own.
signoff-tile: mxu_tile-final mxu_tile-abstract
	signoff run signoff/mxu_tile.toml --record --out build/signoff/mxu_tile

# The top's checks run on twelve cores. On a machine of 47 GB of memory without swap, the whole run of
# commit 6cedad2 kept at least 14.5 GB available, and a run of the top's checks on commit ee2d79d with
# the tile's checks beside them at least 10 GB. The sign-off command's own process grew to 12.5 GB,
# each of the routing check's router sessions to about 7 GB and the mutant check's two processes to
# about 5 GB. Hence the 40 GB above. flow/memory_gate.sh runs beside them: it holds yosys processes
# over 3 GB to two at a time, lets a second one continue only with 25 GB of memory free, and stops the
# newer of two when under 2 GB stays free. It stopped none in those runs. Its log is
# build/signoff/memory_gate_top.log.
# The configuration's patience of 12 multiplies each tool's time-out by 12.
# The gate is given the PID of the recipe's shell and acts only on the processes below it, so another
# run on the same machine is never stopped. The sign-off command stays in the foreground, because a
# command started with & ignores an interrupt.
signoff-top: galloon_mxu-final
	mkdir -p build/signoff
	flow/memory_gate.sh 2 $$$$ > build/signoff/memory_gate_top.log 2>&1 & gate=$$!; status=0; \
	signoff run signoff/galloon_mxu.toml -j 12 --record --out build/signoff/galloon_mxu || status=$$?; \
	kill $$gate 2>/dev/null || true; wait $$gate || true; exit $$status

# RELEASE RUNS
# The release bars at both levels, on the build that the last whole run left and against the record that
# it wrote, so nothing is rebuilt here. The tile runs first, and a failed tile stops the target before
# the top's run, which needs about 40 GB of memory and swap. Each run has a memory gate
# of its own, bound to its recipe line's shell, and passes only with exit status 0 and SIGNOFF PASS on
# its last line.
SIGNOFF ?= signoff
RELEASE_OPTIONS_mxu_tile ?=
RELEASE_OPTIONS_galloon_mxu ?= -j 12

# $(1) is the level.
define release_run
	flow/memory_gate.sh 2 $$$$ > build/signoff/memory_gate_$(1)_release.log 2>&1 & gate=$$!; status=0; \
	$(SIGNOFF) run signoff/$(1).toml --release $(RELEASE_OPTIONS_$(1)) --out build/signoff/$(1)_release 2>&1 \
	  | tee build/signoff/$(1)_release.log || status=$$?; \
	kill $$gate 2>/dev/null || true; wait $$gate || true; \
	tail -n 1 build/signoff/$(1)_release.log | grep -q '^SIGNOFF PASS' || { echo "release run of $(1) did not pass"; status=1; }; \
	exit $$status
endef

release-runs: signoff-prerequisites
	mkdir -p build/signoff
	$(call release_run,mxu_tile)
	$(call release_run,galloon_mxu)

# One level alone, for example the tile's beside the top's part of a whole run, once the whole run has
# recorded the tile: make release-run-mxu_tile RELEASE_OPTIONS_mxu_tile="-j 3".
release-run-mxu_tile: signoff-prerequisites
	mkdir -p build/signoff
	$(call release_run,mxu_tile)

release-run-galloon_mxu: signoff-prerequisites
	mkdir -p build/signoff
	$(call release_run,galloon_mxu)
.PHONY: release-runs release-run-mxu_tile release-run-galloon_mxu

# README PICTURE
# A small copy of the placed top's picture, committed in runs/.
runs/galloon_mxu_layout.png: build/galloon_mxu/detail_place.odb flow/galloon_mxu/picture.tcl
	PICTURE=placed PICTURE_RESOLUTION=0.7 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/galloon_mxu/picture.tcl \
	  > build/galloon_mxu/logs/readme_picture.log 2>&1 || { tail -n 20 build/galloon_mxu/logs/readme_picture.log; exit 1; }

# ROUTED PICTURES
# Small copies of each level's routed picture for the run records.
runs/mxu_tile_routed.png: build/mxu_tile/final.odb flow/mxu_tile/picture.tcl
	PICTURE_RESOLUTION=0.12 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/mxu_tile/picture.tcl \
	  > build/mxu_tile/logs/runs_picture.log 2>&1 || { tail -n 20 build/mxu_tile/logs/runs_picture.log; exit 1; }

runs/galloon_mxu_routed.png: build/galloon_mxu/final.odb flow/galloon_mxu/picture.tcl
	PICTURE=routed PICTURE_RESOLUTION=0.6 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/galloon_mxu/picture.tcl \
	  > build/galloon_mxu/logs/runs_picture.log 2>&1 || { tail -n 20 build/galloon_mxu/logs/runs_picture.log; exit 1; }
