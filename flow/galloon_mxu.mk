# TOP LEVEL
# The top runs the shared stages, except two of its own. Its scan chains pass the top's own flops
# first and then end in the tiles' chains, which the netlist already joins. Its detailed placement
# repairs timing once more after legalizing, because buffers over the tiles move far. The tile enters
# by the views of its routed database.
TOP_STAGES := floorplan scan_swap pins pdn global_place
TILE_VIEWS := build/mxu_tile/mxu_tile.lef build/mxu_tile/mxu_tile_SS.lib
TOP_SCRIPTS := flow/galloon_mxu/tiles.tcl flow/galloon_mxu/row_registers.tcl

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
build/galloon_mxu/stamps/scan_swap: build/galloon_mxu/floorplan.odb
build/galloon_mxu/stamps/pins: build/galloon_mxu/scan_swap.odb $(TOP_SCRIPTS)
build/galloon_mxu/stamps/pdn: build/galloon_mxu/pins.odb $(TOP_SCRIPTS)
build/galloon_mxu/stamps/global_place: build/galloon_mxu/pdn.odb

$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,galloon_mxu,$(stage))))

# SCAN STITCHING
build/galloon_mxu/stamps/scan_stitch: build/galloon_mxu/global_place.odb flow/galloon_mxu/scan_stitch.tcl \
		$(TOP_SCRIPTS) $(FLOW_COMMON) flow/galloon_mxu/settings.tcl constraints/galloon_mxu_func.sdc \
		constraints/galloon_mxu_flow.sdc
	$(hash_inputs)

build/galloon_mxu/scan_stitch.odb: build/galloon_mxu/stamps/scan_stitch
	@mkdir -p build/galloon_mxu/logs
	$(call run_script,galloon_mxu,flow/galloon_mxu/scan_stitch.tcl) > build/galloon_mxu/logs/scan_stitch.log 2>&1 \
		|| { tail -n 40 build/galloon_mxu/logs/scan_stitch.log; exit 1; }

# DETAILED PLACEMENT
build/galloon_mxu/stamps/detail_place: build/galloon_mxu/scan_stitch.odb flow/galloon_mxu/detail_place.tcl \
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
	QT_QPA_PLATFORM=offscreen openroad -exit flow/galloon_mxu/picture.tcl > build/galloon_mxu/logs/picture.log 2>&1 \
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
	    'the flow routes' 'halo of tiles.*0.*u_tile holds' \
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
