SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

include tools/tools.mk
-include tb/tb.mk

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage
# is redone when the content of its inputs changes, not their dates.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

-include flow/galloon_mxu.mk
