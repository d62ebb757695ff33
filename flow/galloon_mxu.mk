# TOP LEVEL
# The top runs the shared stages, except two of its own. Its scan chains pass the top's own flops
# first and then end in the tiles' chains, which the netlist already joins. Its detailed placement
# repairs timing once more after legalizing, because buffers over the tiles move far. The tile enters
# by the views of its routed database.
TOP_STAGES := floorplan scan_swap pins pdn
TILE_VIEWS := build/mxu_tile/mxu_tile.lef build/mxu_tile/mxu_tile_SS.lib
# Every stage reads the tile's views, so each one is redone when they change, even where the database
# it starts from is the same.
TILE_TIMING := $(TILE_VIEWS) build/mxu_tile/mxu_tile_FF.lib
TOP_SCRIPTS := flow/galloon_mxu/tiles.tcl flow/galloon_mxu/row_registers.tcl flow/galloon_mxu/bus_drivers.tcl

# SYNTHESIS
build/galloon_mxu/stamps/synth: $(RTL) tools/synth.tcl flow/common/kit.tcl flow/galloon_mxu/settings.tcl \
		constraints/galloon_mxu_func.sdc build/mxu_tile/mxu_tile_SS.lib
	$(hash_inputs)

build/galloon_mxu/synth.v: build/galloon_mxu/stamps/synth
	@mkdir -p build/galloon_mxu/logs
	$(call synthesize,galloon_mxu)
	@cat build/galloon_mxu/synth_counts.txt

# SHARED STAGES
build/galloon_mxu/stamps/floorplan: build/galloon_mxu/synth.v $(TILE_VIEWS) $(TOP_SCRIPTS)
build/galloon_mxu/stamps/scan_swap: build/galloon_mxu/floorplan.odb $(TILE_TIMING)
build/galloon_mxu/stamps/pins: build/galloon_mxu/scan_swap.odb $(TOP_SCRIPTS) $(TILE_TIMING)
build/galloon_mxu/stamps/pdn: build/galloon_mxu/pins.odb $(TOP_SCRIPTS) $(TILE_TIMING)

$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,galloon_mxu,$(stage))))

# GLOBAL PLACEMENT
build/galloon_mxu/stamps/global_place: build/galloon_mxu/pdn.odb flow/galloon_mxu/global_place.tcl $(FLOW_COMMON) $(TILE_TIMING) \
		flow/galloon_mxu/settings.tcl constraints/galloon_mxu_func.sdc constraints/galloon_mxu_flow.sdc
	$(hash_inputs)

build/galloon_mxu/global_place.odb: build/galloon_mxu/stamps/global_place
	@mkdir -p build/galloon_mxu/logs
	$(call run_script,galloon_mxu,flow/galloon_mxu/global_place.tcl) > build/galloon_mxu/logs/global_place.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/global_place.log; exit 1; }

# SCAN STITCHING
build/galloon_mxu/stamps/scan_stitch: build/galloon_mxu/global_place.odb flow/galloon_mxu/scan_stitch.tcl $(TILE_TIMING) \
		$(TOP_SCRIPTS) $(FLOW_COMMON) flow/galloon_mxu/settings.tcl constraints/galloon_mxu_func.sdc \
		constraints/galloon_mxu_flow.sdc
	$(hash_inputs)

build/galloon_mxu/scan_stitch.odb: build/galloon_mxu/stamps/scan_stitch
	@mkdir -p build/galloon_mxu/logs
	$(call run_script,galloon_mxu,flow/galloon_mxu/scan_stitch.tcl) > build/galloon_mxu/logs/scan_stitch.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/scan_stitch.log; exit 1; }

# DETAILED PLACEMENT
build/galloon_mxu/stamps/detail_place: build/galloon_mxu/scan_stitch.odb flow/galloon_mxu/detail_place.tcl $(TILE_TIMING) \
		$(FLOW_COMMON) flow/galloon_mxu/settings.tcl constraints/galloon_mxu_func.sdc constraints/galloon_mxu_flow.sdc
	$(hash_inputs)

build/galloon_mxu/detail_place.odb: build/galloon_mxu/stamps/detail_place
	@mkdir -p build/galloon_mxu/logs
	$(call run_script,galloon_mxu,flow/galloon_mxu/detail_place.tcl) > build/galloon_mxu/logs/detail_place.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/detail_place.log; exit 1; }
	$(call run_script,galloon_mxu,flow/galloon_mxu/report_placed.tcl) > build/galloon_mxu/logs/report_placed.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/report_placed.log; exit 1; }
	@tail -n 1 build/galloon_mxu/logs/report_placed.log

# PICTURE
build/galloon_mxu/placed.png: build/galloon_mxu/detail_place.odb flow/galloon_mxu/picture.tcl $(TILE_VIEWS)
	PICTURE=placed QT_QPA_PLATFORM=offscreen openroad -exit flow/galloon_mxu/picture.tcl > build/galloon_mxu/logs/picture.log 2>&1 \
		|| { tail -n 20 build/galloon_mxu/logs/picture.log; exit 1; }

# FLOORPLAN CHECK
# The check runs on the placed database, and once on a copy spoiled on purpose, which it must fail.
build/galloon_mxu/reports/top_floorplan_check.txt: build/galloon_mxu/detail_place.odb checks/top_floorplan_check.tcl \
		flow/galloon_mxu/settings.tcl signoff/galloon_mxu.limits.toml
	@mkdir -p build/galloon_mxu/reports
	CHECK_DB=build/galloon_mxu/detail_place.odb $(call run_script,galloon_mxu,checks/top_floorplan_check.tcl) > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	CHECK_DB=build/galloon_mxu/detail_place.odb CHECK_SPOIL=1 $(call run_script,galloon_mxu,checks/top_floorplan_check.tcl) \
		> build/galloon_mxu/reports/top_floorplan_check_spoiled.txt 2>&1 \
		&& { echo "the check passed a spoiled floorplan"; exit 1; } || true
	@for kind in 'channel west of tile 5' 'u_sram.u_ram faces' 'port act_tdata\[0\] is on the east edge' \
	    'the flow routes' 'halo of u_tile_0 holds' \
	    'scan flops are on no chain'; do \
	  grep -q "^FAIL.*$$kind" build/galloon_mxu/reports/top_floorplan_check_spoiled.txt \
	    || { echo "the check missed: $$kind"; exit 1; }; \
	done
	@mv $@.new $@
	@tail -n 1 $@

galloon_mxu-synth: build/galloon_mxu/synth.v
galloon_mxu-floorplan: build/galloon_mxu/pdn.odb
galloon_mxu-global-place: build/galloon_mxu/global_place.odb
galloon_mxu-place: build/galloon_mxu/detail_place.odb build/galloon_mxu/placed.png
galloon_mxu-floorplan-check: build/galloon_mxu/reports/top_floorplan_check.txt
.PHONY: galloon_mxu-synth galloon_mxu-floorplan galloon_mxu-global-place galloon_mxu-place \
	galloon_mxu-floorplan-check

# CLOCK TREE AND ROUTING
# From the tree on, the top's stages load SS and FF with the tile's view of each corner, so they have
# scripts of their own.
TOP_BACK_END := flow/galloon_mxu/setup.tcl flow/galloon_mxu/settings.tcl flow/galloon_mxu/tiles.tcl \
	flow/common/kit.tcl flow/common/report_timing.tcl flow/galloon_mxu/report_clock.tcl $(wildcard tools/hooks/*.tcl) \
	constraints/galloon_mxu_func.sdc constraints/galloon_mxu_flow.sdc build/mxu_tile/mxu_tile_SS.lib \
	build/mxu_tile/mxu_tile_FF.lib build/mxu_tile/mxu_tile.lef

build/galloon_mxu/stamps/cts: build/galloon_mxu/detail_place.odb flow/galloon_mxu/cts.tcl $(TOP_BACK_END)
	$(hash_inputs)
build/galloon_mxu/stamps/global_route: build/galloon_mxu/cts.odb flow/galloon_mxu/global_route.tcl $(TOP_BACK_END)
	$(hash_inputs)
build/galloon_mxu/stamps/detail_route: build/galloon_mxu/global_route.odb flow/galloon_mxu/detail_route.tcl $(TOP_BACK_END)
	$(hash_inputs)
build/galloon_mxu/stamps/eco: build/galloon_mxu/detail_route.odb flow/galloon_mxu/eco.tcl $(TOP_BACK_END)
	$(hash_inputs)

build/galloon_mxu/%.odb: build/galloon_mxu/stamps/%
	@mkdir -p build/galloon_mxu/logs
	$(call run_script,galloon_mxu,flow/galloon_mxu/$*.tcl) > build/galloon_mxu/logs/$*.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/$*.log; exit 1; }
	@grep -h -E '^(cts|global_route|detail_route|eco)[a-z_]*( timing| clocks|:)' build/galloon_mxu/logs/$*.log || true

galloon_mxu-cts: build/galloon_mxu/cts.odb
galloon_mxu-global-route: build/galloon_mxu/global_route.odb
galloon_mxu-route: build/galloon_mxu/detail_route.odb
galloon_mxu-eco: build/galloon_mxu/eco.odb
.PHONY: galloon_mxu-cts galloon_mxu-global-route galloon_mxu-route galloon_mxu-eco

# FILL, FINAL VIEWS AND GDS
TOP_FINAL := $(addprefix build/galloon_mxu/final.,odb def v gds spef)

build/galloon_mxu/stamps/finish: build/galloon_mxu/eco.odb flow/galloon_mxu/finish.tcl \
		flow/galloon_mxu/stream_gds.py build/mxu_tile/final.gds $(TOP_BACK_END)
	$(hash_inputs)

$(TOP_FINAL) &: build/galloon_mxu/stamps/finish
	$(call run_script,galloon_mxu,flow/galloon_mxu/finish.tcl) > build/galloon_mxu/logs/finish.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/finish.log; exit 1; }
	@grep -h -E '^(finish:|final (timing|clocks)|stream_gds:)' build/galloon_mxu/logs/finish.log

build/galloon_mxu/routed.png: build/galloon_mxu/final.def flow/galloon_mxu/picture.tcl $(TILE_VIEWS)
	PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -exit flow/galloon_mxu/picture.tcl \
		> build/galloon_mxu/logs/routed_picture.log 2>&1 || { tail -n 20 build/galloon_mxu/logs/routed_picture.log; exit 1; }

# TILE CLOCKS
# Arrival at each tile's registers, its clock pin plus the latency that its view gives, beside the top
# registers' mean, at SS and at FF, each corner in a session of its own.
TOP_TILE_CLOCKS := $(foreach corner,SS FF,build/galloon_mxu/reports/final_$(corner)_tile_clocks.txt)

build/galloon_mxu/reports/final_%_tile_clocks.txt: $(TOP_FINAL) flow/galloon_mxu/tile_clocks.tcl \
		flow/galloon_mxu/report_clock.tcl build/mxu_tile/mxu_tile_%.lib
	CORNER=$* $(call run_script,galloon_mxu,flow/galloon_mxu/tile_clocks.tcl) > build/galloon_mxu/logs/tile_clocks_$*.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/tile_clocks_$*.log; exit 1; }
	@tail -n 1 build/galloon_mxu/logs/tile_clocks_$*.log

galloon_mxu-final: $(TOP_FINAL) build/galloon_mxu/routed.png $(TOP_TILE_CLOCKS)
.PHONY: galloon_mxu-final

# ABSTRACT
build/galloon_mxu/galloon_mxu.lef: build/galloon_mxu/final.odb flow/galloon_mxu/abstract.tcl
	$(call run_script,galloon_mxu,flow/galloon_mxu/abstract.tcl) > build/galloon_mxu/logs/abstract.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/abstract.log; exit 1; }

galloon_mxu-abstract: build/galloon_mxu/galloon_mxu.lef
.PHONY: galloon_mxu-abstract
