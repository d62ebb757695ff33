SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

include tools/tools.mk
-include tb/tb.mk

.DEFAULT_GOAL := mxu_tile-place

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage
# is redone when the content of its inputs changes, not their dates. A stamp left older than an
# unchanged input is hashed again by every make that reads it, and the CI lanes can do so at once,
# so each hashes into a file of its own and renames it.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(sort $^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

RTL := $(wildcard rtl/*.v rtl/*.vh)
FLOW_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/common/report_timing.tcl $(wildcard tools/hooks/*.tcl)
STAGES := floorplan scan_swap pins pdn global_place scan_stitch detail_place

# LEVEL FLOW
# $(1) is the level. Its stages run in order, each from the database of the one before.
define level_flow
build/$(1)/stamps/synth: $(RTL) tools/synth.tcl flow/common/kit.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc
	$$(hash_inputs)

build/$(1)/synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	$$(call synthesize,$(1))
	@cat build/$(1)/synth_counts.txt

build/$(1)/stamps/floorplan: build/$(1)/synth.v
build/$(1)/stamps/scan_swap: build/$(1)/floorplan.odb
build/$(1)/stamps/pins: build/$(1)/scan_swap.odb
build/$(1)/stamps/pdn: build/$(1)/pins.odb
build/$(1)/stamps/global_place: build/$(1)/pdn.odb
build/$(1)/stamps/scan_stitch: build/$(1)/global_place.odb
build/$(1)/stamps/detail_place: build/$(1)/scan_stitch.odb

$(foreach stage,$(STAGES),$(call stage_rules,$(1),$(stage)))

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-global-place: build/$(1)/global_place.odb
$(1)-place: build/$(1)/detail_place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place
endef

# $(1) is the level, $(2) the stage.
define stage_rules
build/$(1)/stamps/$(2): flow/common/$(2).tcl $(FLOW_COMMON) flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(2).tcl) \
		constraints/$(1)_func.sdc constraints/$(1)_flow.sdc
	$$(hash_inputs)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	$$(call run_stage,$(1),$(2))

endef

$(eval $(call level_flow,mxu_tile))

# TILE CLOCK TREE AND ROUTING
# The tile goes on from its placed database through the tree, global and detailed routing, an ECO
# pass and the return of cells with slack to RVT to the final database, DEF, netlist and GDS.
ROUTE_STAGES := cts global_route detail_route eco leakage
TILE_FINAL := $(addprefix build/mxu_tile/final.,odb def v gds spef)

build/mxu_tile/stamps/cts: build/mxu_tile/detail_place.odb
build/mxu_tile/stamps/global_route: build/mxu_tile/cts.odb
build/mxu_tile/stamps/detail_route: build/mxu_tile/global_route.odb
build/mxu_tile/stamps/eco: build/mxu_tile/detail_route.odb
build/mxu_tile/stamps/leakage: build/mxu_tile/eco.odb

$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,mxu_tile,$(stage))))

build/mxu_tile/stamps/finish: build/mxu_tile/leakage.odb flow/common/finish.tcl flow/common/stream_gds.py $(FLOW_COMMON) \
		flow/mxu_tile/settings.tcl constraints/mxu_tile_func.sdc constraints/mxu_tile_flow.sdc
	$(hash_inputs)

$(TILE_FINAL) &: build/mxu_tile/stamps/finish
	$(call run_stage,mxu_tile,finish)

build/mxu_tile/routed.png: build/mxu_tile/final.def flow/mxu_tile/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/mxu_tile/picture.tcl > build/mxu_tile/logs/picture.log 2>&1 \
		|| { tail -n 20 build/mxu_tile/logs/picture.log; exit 1; }

# CLOCK TREE REPORT
# Registers, buffers and insertion under each clock gate of the routed tile, at SS and at FF.
TILE_TREE_REPORTS := $(foreach corner,SS FF,build/mxu_tile/reports/final_clock_tree_$(corner).txt)

build/mxu_tile/reports/final_clock_tree_%.txt: build/mxu_tile/final.odb build/mxu_tile/final.spef flow/common/report_clock_tree.tcl
	CORNER=$* TREE_DB=build/mxu_tile/final.odb TREE_SPEF=build/mxu_tile/final.spef TREE_REPORT=$@ \
	  $(call run_script,mxu_tile,flow/common/report_clock_tree.tcl) > build/mxu_tile/logs/clock_tree_$*.log 2>&1 \
	  || { tail -n 20 build/mxu_tile/logs/clock_tree_$*.log; exit 1; }

mxu_tile-clock-tree: $(TILE_TREE_REPORTS)
mxu_tile-cts: build/mxu_tile/cts.odb
mxu_tile-global-route: build/mxu_tile/global_route.odb
mxu_tile-route: build/mxu_tile/detail_route.odb
mxu_tile-final: $(TILE_FINAL) build/mxu_tile/routed.png
.PHONY: mxu_tile-clock-tree mxu_tile-cts mxu_tile-global-route mxu_tile-route mxu_tile-final

-include flow/galloon_mxu.mk

# CONTINUOUS INTEGRATION
# The tile's flow through global placement and scan stitching, its constraints in every mode, its
# equivalence with the RTL, its floorplan and scan targets, and sign-off's early checks. Each of the
# project's own checks is also run on a deliberately bad input and must fail there.
TILE := build/mxu_tile
CHECK_MODES := func shift flow

$(TILE)/bad/floorplan.odb: $(TILE)/floorplan.odb checks/bad_inputs.tcl
	BAD_STAGE=floorplan $(call run_script,mxu_tile,checks/bad_inputs.tcl) > $(TILE)/logs/bad_floorplan.log 2>&1

$(TILE)/bad/placed.odb: $(TILE)/scan_stitch.odb checks/bad_inputs.tcl
	BAD_STAGE=placed $(call run_script,mxu_tile,checks/bad_inputs.tcl) > $(TILE)/logs/bad_placed.log 2>&1

ci-flow: $(TILE)/scan_stitch.odb $(TILE)/bad/placed.odb
	@for mode in $(CHECK_MODES); do \
	  CHECK_MODE=$$mode CHECK_DB=$(TILE)/scan_stitch.odb $(call run_script,mxu_tile,checks/flow_check.tcl) \
	    > $(TILE)/logs/flow_check_$$mode.log 2>&1 || { grep -E '^(FAIL|Error)' $(TILE)/logs/flow_check_$$mode.log; exit 1; }; \
	  tail -n 1 $(TILE)/logs/flow_check_$$mode.log; \
	done
	@if CHECK_MODE=func CHECK_SDC=$(TILE)/bad/func.sdc CHECK_DB=$(TILE)/bad/placed.odb \
	    $(call run_script,mxu_tile,checks/flow_check.tcl) > $(TILE)/logs/flow_check_bad.log 2>&1; then \
	  echo "flow check passed a bad input"; exit 1; fi
	@for kind in 'constraint matches nothing' 'unconstrained in' 'macro bad_sram' 'supply pin'; do \
	  grep -q "^FAIL.*$$kind" $(TILE)/logs/flow_check_bad.log || { echo "flow check missed: $$kind"; exit 1; }; \
	done
	@echo "flow check fails its bad input on every kind of fault"

ci-equivalence: $(TILE)/scan_stitch.odb
	$(call prove_equivalence,mxu_tile,$(TILE)/scan_stitch.odb)
	$(call refute_mutant,mxu_tile)

ci-floorplan-check: $(TILE)/floorplan.odb $(TILE)/scan_stitch.odb $(TILE)/bad/floorplan.odb $(TILE)/bad/placed.odb
	@CHECK_STAGE=floorplan CHECK_DB=$(TILE)/floorplan.odb $(call run_script,mxu_tile,checks/floorplan_check.tcl) \
	  > $(TILE)/logs/floorplan_check.log 2>&1 || { grep -E '^(FAIL|Error)' $(TILE)/logs/floorplan_check.log; exit 1; }
	@tail -n 1 $(TILE)/logs/floorplan_check.log
	@CHECK_STAGE=placed CHECK_DB=$(TILE)/scan_stitch.odb $(call run_script,mxu_tile,checks/floorplan_check.tcl) \
	  > $(TILE)/logs/placed_check.log 2>&1 || { grep -E '^(FAIL|Error)' $(TILE)/logs/placed_check.log; exit 1; }
	@grep '^scan chains' $(TILE)/logs/placed_check.log
	@tail -n 1 $(TILE)/logs/placed_check.log
	@if CHECK_STAGE=floorplan CHECK_DB=$(TILE)/bad/floorplan.odb \
	    $(call run_script,mxu_tile,checks/floorplan_check.tcl) > $(TILE)/logs/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q '^FAIL utilization' $(TILE)/logs/floorplan_check_bad.log || { echo "floorplan check missed: utilization"; exit 1; }
	@if CHECK_STAGE=placed CHECK_DB=$(TILE)/bad/placed.odb \
	    $(call run_script,mxu_tile,checks/floorplan_check.tcl) > $(TILE)/logs/placed_check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad placement"; exit 1; fi
	@for kind in 'macro bad_sram' 'port act_data\[0\] is on south' 'res_in\[5\] and res_out\[5\]' 'from scan_in' \
	    'scan flops are on no chain' 'the database routes'; do \
	  grep -q "^FAIL.*$$kind" $(TILE)/logs/placed_check_bad.log || { echo "floorplan check missed: $$kind"; exit 1; }; \
	done
	@echo "floorplan check fails its bad inputs on every kind of fault"

ci-early-tile: $(TILE)/scan_stitch.odb
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_CORES) --early $(TILE)/scan_stitch.def

.PHONY: ci-flow ci-equivalence ci-floorplan-check ci-early-tile

-include ci.mk
-include signoff.mk
-include checks/checks.mk

# ABSTRACT
# A LEF and a Liberty view a corner from the routed database, on extracted wires.
# Each corner is written in a session of its own, because a view written with several loaded takes
# the slow corner's clock-to-output.
MODEL_CORNERS := SS TT FF

build/mxu_tile/mxu_tile.lef: build/mxu_tile/mxu_tile_SS.lib
build/mxu_tile/mxu_tile_%.lib: build/mxu_tile/final.odb build/mxu_tile/final.spef flow/common/abstract.tcl constraints/mxu_tile_func.sdc \
		$(wildcard tools/hooks/*.tcl)
	CORNER=$* $(call run_stage,mxu_tile,abstract)

mxu_tile-abstract: build/mxu_tile/mxu_tile.lef $(foreach corner,$(MODEL_CORNERS),build/mxu_tile/mxu_tile_$(corner).lib)
.PHONY: mxu_tile-abstract

# HAND-OFF
# The views that chip integration takes, gathered in build/handoff and checked there: GDS, LEF,
# netlists with and without supply pins, SPEF and SDC of both levels, the tile's Liberty at each
# corner, and the reference model with its tests and vectors. The kit has one set of extraction rules,
# so each level has one SPEF.
# Hand-off runs once check-tile-views has found the tile's Liberty views in agreement with the tile.
HANDOFF := build/handoff
HANDOFF_LEVELS := mxu_tile galloon_mxu
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

# Plain names of a level's views in build/handoff/LEVEL, each with the file that it is copied from.
# $(1) is the level.
handoff_views = $(1).gds:build/$(1)/final.gds $(1).lef:build/$(1)/$(1).lef $(1).v:build/$(1)/final.v \
	$(1)_powered.v:build/$(1)/handoff/powered.v $(1).spef:build/$(1)/final.spef \
	$(foreach sdc,$(call HANDOFF_SDC,$(1)),$(sdc):build/$(1)/handoff/$(sdc))
HANDOFF_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_views,$(level)))) \
	$(foreach corner,$(MODEL_CORNERS),mxu_tile/mxu_tile_$(corner).lib:build/mxu_tile/mxu_tile_$(corner).lib)
HANDOFF_VIEWS := $(foreach pair,$(HANDOFF_PAIRS),$(word 1,$(subst :, ,$(pair)))) model/mxu_model.py model/tests tests/cases
HANDOFF_FILES := $(foreach pair,$(HANDOFF_PAIRS),$(word 2,$(subst :, ,$(pair))))

# Supply pins and the port budgets as plain numbers, from each level's final database.
# $(1) is the level, $(2) the views of other levels that its timing reads.
define handoff_rules
build/$(1)/handoff/powered.v: build/$(1)/final.odb flow/common/powered_netlist.tcl
	@mkdir -p build/$(1)/logs
	$$(call run_script,$(1),flow/common/powered_netlist.tcl) > build/$(1)/logs/powered_netlist.log 2>&1 \
		|| { tail -n 20 build/$(1)/logs/powered_netlist.log; exit 1; }

build/$(1)/handoff/clock_%.txt: build/$(1)/final.odb build/$(1)/final.spef flow/common/clock_arrival.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(2)
	@mkdir -p build/$(1)/logs
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
		$$(call run_script,$(1),flow/common/clock_arrival.tcl) > build/$(1)/logs/clock_$$*.log 2>&1 \
		|| { tail -n 20 build/$(1)/logs/clock_$$*.log; exit 1; }
	@head -n 1 $$@

build/$(1)/handoff/$(1)_%.sdc: build/$(1)/handoff/clock_%.txt flow/common/handoff_sdc.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)
	tclsh flow/common/handoff_sdc.tcl $(1) $$(subst _, ,$$*) $$@
endef

$(eval $(call handoff_rules,mxu_tile,))
$(eval $(call handoff_rules,galloon_mxu,$(foreach corner,$(HANDOFF_CORNERS),build/mxu_tile/mxu_tile_$(corner).lib)))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	build/$(level)/handoff/clock_$(mode)_$(corner).txt)))

mxu_tile-handoff: build/mxu_tile/handoff/powered.v $(addprefix build/mxu_tile/handoff/,$(call HANDOFF_SDC,mxu_tile))
galloon_mxu-handoff: build/galloon_mxu/handoff/powered.v $(addprefix build/galloon_mxu/handoff/,$(call HANDOFF_SDC,galloon_mxu))
.PHONY: mxu_tile-handoff galloon_mxu-handoff

# The gathered folder is checked, and then a spoiled copy of it, which must fail on each kind of fault:
# a missing view, an empty one, an SDC that names the sign-off installation and one that a plain timer
# cannot read for an unknown command or a missing file. The copy is made of hard links, so each spoiled
# file is removed before it is replaced.
SPOILED := build/handoff_spoiled
SPOILED_SDC := galloon_mxu/galloon_mxu_func_SS.sdc mxu_tile/mxu_tile_shift_FF.sdc galloon_mxu/galloon_mxu_shift_FF.sdc

handoff: $(HANDOFF_FILES) $(VIEWS_AGREED) checks/handoff_check.sh checks/sdc_load.tcl $(wildcard model/*.py model/tests/*.py tests/cases/*)
	@rm -rf $(HANDOFF) $(SPOILED)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) model/tests tests)
	@for pair in $(HANDOFF_PAIRS); do cp $${pair#*:} $(HANDOFF)/$${pair%%:*}; done
	@cp model/*.py $(HANDOFF)/model/
	@cp model/tests/*.py $(HANDOFF)/model/tests/
	@cp -r tests/cases $(HANDOFF)/tests/
	checks/handoff_check.sh $(HANDOFF) build/handoff_check $(HANDOFF_VIEWS) > build/handoff_check.log 2>&1 \
		|| { cat build/handoff_check.log; exit 1; }
	@cp -al $(HANDOFF) $(SPOILED)
	@rm $(SPOILED)/mxu_tile/mxu_tile.lef $(SPOILED)/galloon_mxu/galloon_mxu.spef $(addprefix $(SPOILED)/,$(SPOILED_SDC))
	@touch $(SPOILED)/galloon_mxu/galloon_mxu.spef
	@cp constraints/galloon_mxu_func.sdc $(SPOILED)/galloon_mxu/galloon_mxu_func_SS.sdc
	@{ cat $(HANDOFF)/mxu_tile/mxu_tile_shift_FF.sdc; echo "set_max_skew 10 [all_clocks]"; } > $(SPOILED)/mxu_tile/mxu_tile_shift_FF.sdc
	@{ echo "source constraints/port_budgets.tcl"; cat $(HANDOFF)/galloon_mxu/galloon_mxu_shift_FF.sdc; } \
		> $(SPOILED)/galloon_mxu/galloon_mxu_shift_FF.sdc
	@if checks/handoff_check.sh $(SPOILED) build/handoff_spoiled_check $(filter-out %.sdc,$(HANDOFF_VIEWS)) $(SPOILED_SDC) \
	    > build/handoff_spoiled_check.log 2>&1; then echo "the hand-off check passed a spoiled folder"; exit 1; fi
	@for fault in 'mxu_tile/mxu_tile.lef is missing' 'galloon_mxu/galloon_mxu.spef is empty' \
	    'galloon_mxu/galloon_mxu_func_SS.sdc names the sign-off' 'mxu_tile/mxu_tile_shift_FF.sdc does not load' \
	    'galloon_mxu/galloon_mxu_shift_FF.sdc does not load'; do \
	  grep -q "^FAIL $$fault" build/handoff_spoiled_check.log || { echo "the hand-off check missed: $$fault"; exit 1; }; \
	done
	@rm -rf $(SPOILED)
	@tail -n 1 build/handoff_check.log
	@cd $(HANDOFF) && ls -l $(filter-out model/% tests/%,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && du -sh model tests
.PHONY: handoff
