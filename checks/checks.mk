# PROJECT CHECKS
# Each check also runs on a bad input, which it must fail, and ends with one line that says PASS or FAIL.
CHECKS := build/checks

# The checks judge the routed top. With CHECK_TOP=placed they take the placed top, whose netlist and
# parasitics estimated from placement are written from its database.
CHECK_TOP ?= routed
TILE_NETLIST := build/mxu_tile/final.v
TILE_SPEF := build/mxu_tile/final.spef
TILE_DB := build/mxu_tile/final.odb
TILE_CHAINS := build/mxu_tile/scan_chains.txt
TOP_CHAINS := build/galloon_mxu/scan_chains.txt
ifeq ($(CHECK_TOP),placed)
TOP_DB := build/galloon_mxu/detail_place.odb
TOP_NETLIST := $(CHECKS)/placed/galloon_mxu.v
TOP_SPEF := $(CHECKS)/placed/galloon_mxu.spef
TOP_CLOCKS := ideal
else
TOP_DB := build/galloon_mxu/final.odb
TOP_NETLIST := build/galloon_mxu/final.v
TOP_SPEF := build/galloon_mxu/final.spef
TOP_CLOCKS := propagated
endif
CHECK_OUT := $(CHECKS)/$(CHECK_TOP)

# PLACED TOP
$(CHECKS)/placed/galloon_mxu.v $(CHECKS)/placed/galloon_mxu.spef &: build/galloon_mxu/detail_place.odb checks/flat_timing.tcl
	@mkdir -p $(CHECKS)/placed
	FLAT_STEP=export FLAT_DB=$< FLAT_TOP_NETLIST=$(CHECKS)/placed/galloon_mxu.v FLAT_TOP_SPEF=$(CHECKS)/placed/galloon_mxu.spef \
	  $(call run_script,galloon_mxu,checks/flat_timing.tcl) > $(CHECKS)/placed/export.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/placed/export.log; exit 1; }

# CELL MODELS
# Yosys writes simulation models of the kit's cells from their SS Liberty. It reads no statetable, so
# the clock gate is left out and every run takes a model of its own for it.
$(CHECKS)/cells.v: flow/common/kit.tcl
	@mkdir -p $(CHECKS)
	@yosys -q -p "$(foreach lib,$(ss_libs),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@" \
	  > $(CHECKS)/cells.log 2>&1 || { tail -n 20 $(CHECKS)/cells.log; exit 1; }

# SCAN SHIFT
# Every chain of the tile and of the top shifts a random pattern with scan_en high. The bad input is
# the tile netlist with the scan input of its 500th scan flop tied low.
SCAN := $(CHECKS)/scan
SCAN_SOURCES := tb/scan/scan_shift_tb.sv $(CHECKS)/cells.v tb/models/ICGx1_ASAP7_75t_L.v

$(SCAN)/tile.f: checks/scan_shift.py $(TILE_CHAINS) $(TILE_NETLIST) $(SCAN_SOURCES)
	@mkdir -p $(@D)
	{ echo "--top scan_shift_tb"; printf '%s\n' $(SCAN_SOURCES) $(TILE_NETLIST); python3 checks/scan_shift.py $(TILE_CHAINS); } > $@

$(SCAN)/cut.f: $(SCAN)/tile.f
	awk '/\.SI\(/ && ++count == 500 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' $(TILE_NETLIST) > $(SCAN)/cut.v
	sed 's|^$(TILE_NETLIST)$$|$(SCAN)/cut.v|' $< > $@

$(SCAN)/$(CHECK_TOP).f: checks/scan_shift.py $(TILE_CHAINS) $(TOP_CHAINS) $(TILE_NETLIST) $(TOP_NETLIST) $(SCAN_SOURCES) \
		tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
	@mkdir -p $(@D)
	{ echo "--top scan_shift_tb -DSCAN_TOP"; printf '%s\n' $(SCAN_SOURCES) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	    $(TILE_NETLIST) $(TOP_NETLIST); python3 checks/scan_shift.py $(TILE_CHAINS) $(TOP_CHAINS); } > $@

check-scan-shift: $(SCAN)/tile.f $(SCAN)/cut.f $(SCAN)/$(CHECK_TOP).f
	@start=$$(date +%s); \
	for run in tile $(CHECK_TOP); do \
	  $(call check_simulate,$(SCAN)/$$run.f,$(SCAN)/$$run.log) || { grep -E '^(ERROR|chain|SCAN)' $(SCAN)/$$run.log; \
	    echo "check-scan-shift FAIL on the $$run netlist"; exit 1; }; \
	  echo "$$run:"; grep -E '^(chain|SCAN)' $(SCAN)/$$run.log | sed 's/^/  /' || true; \
	done; \
	if $(call check_simulate,$(SCAN)/cut.f,$(SCAN)/cut.log); then echo "check-scan-shift FAIL: a cut chain passed"; exit 1; fi; \
	grep -q '^ERROR.*chain [0-9]* FAIL' $(SCAN)/cut.log || { echo "check-scan-shift FAIL: the cut chain was not found"; exit 1; }; \
	echo "cut tile netlist:"; grep -o 'chain [0-9]* FAIL.*' $(SCAN)/cut.log | sed 's/^/  /'; \
	echo "check-scan-shift PASS: 4 tile chains and 16 $(CHECK_TOP) top chains shift, the cut chain fails, $$(($$(date +%s) - start)) s"

# RESET FROM AN UNKNOWN STATE
# The top RTL and the tile netlist start unknown and take a one- and a two-cycle reset pulse. The bad
# input is a copy of the RTL without the reset of the activation queue's count.
RESET := $(CHECKS)/reset_x
RESET_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/reset_x/ICGx1_ASAP7_75t_L.v

$(RESET)/rtl.f: tb/reset_x/reset_x_tb.sv $(RESET_MODELS) $(RTL)
	@mkdir -p $(@D)
	{ echo "--top reset_x_tb -I rtl"; printf '%s\n' tb/reset_x/reset_x_tb.sv $(sort $(wildcard rtl/*.v)) $(RESET_MODELS); } > $@

$(RESET)/tile.f: tb/reset_x/reset_x_tb.sv tb/reset_x/ICGx1_ASAP7_75t_L.v $(CHECKS)/cells.v $(TILE_NETLIST)
	@mkdir -p $(@D)
	{ echo "--top reset_x_tb -DRESET_TILE"; printf '%s\n' tb/reset_x/reset_x_tb.sv tb/reset_x/ICGx1_ASAP7_75t_L.v \
	    $(CHECKS)/cells.v $(TILE_NETLIST); } > $@

$(RESET)/bad.f: $(RESET)/rtl.f tb/reset_x/queue_count_reset.patch
	rm -rf $(RESET)/bad
	mkdir -p $(RESET)/bad
	cp -r rtl $(RESET)/bad/
	patch -s -p1 -d $(RESET)/bad < tb/reset_x/queue_count_reset.patch
	sed 's|rtl/|$(RESET)/bad/rtl/|; s|-I rtl|-I $(RESET)/bad/rtl|' $< > $@

check-reset-x: $(RESET)/rtl.f $(RESET)/tile.f $(RESET)/bad.f
	@start=$$(date +%s); failed=0; \
	for run in rtl tile; do \
	  for pulse in 1 2; do \
	    echo "+pulse=$$pulse" | cat $(RESET)/$$run.f - > $(RESET)/$${run}_$$pulse.f; \
	    $(call check_simulate,$(RESET)/$${run}_$$pulse.f,$(RESET)/$${run}_$$pulse.log) || failed=1; \
	    grep -E '^ERROR' $(RESET)/$${run}_$$pulse.log | head -n 5 | sed 's/^/  /' || true; \
	    echo "$$run: $$(grep -E '^RESET' $(RESET)/$${run}_$$pulse.log || echo 'RESET FAIL no result')"; \
	  done; \
	done; \
	echo "+pulse=2" | cat $(RESET)/bad.f - > $(RESET)/bad_2.f; \
	if $(call check_simulate,$(RESET)/bad_2.f,$(RESET)/bad_2.log); then echo "check-reset-x FAIL: the RTL without a reset passed"; exit 1; fi; \
	echo "without the queue count reset: $$(grep -m 1 -o 'control outputs.*' $(RESET)/bad_2.log)"; \
	if [ $$failed -ne 0 ]; then echo "check-reset-x FAIL: unknown state after reset, $$(($$(date +%s) - start)) s"; exit 1; fi; \
	echo "check-reset-x PASS: top RTL and tile netlist known after one- and two-cycle pulses, the bad copy fails, $$(($$(date +%s) - start)) s"

# FLAT TIMING
# The top netlist with sixteen routed tile netlists, each tile's parasitics read by its instance path,
# in both modes at SS and FF. The bad inputs are a missing tile SPEF and a copy with every 50th net
# left out.
FLAT := $(CHECK_OUT)/flat
FLAT_INPUTS := $(TILE_NETLIST) $(TILE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) checks/flat_timing.tcl \
	constraints/galloon_mxu_func.sdc constraints/galloon_mxu_shift.sdc
flat_timing = FLAT_STEP=time FLAT_CLOCKS=$(TOP_CLOCKS) FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_REPORTS=$(FLAT)/reports $(call run_script,galloon_mxu,checks/flat_timing.tcl)

$(FLAT)/thinned.spef: $(TILE_SPEF)
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { skip = (++nets % 50 == 0) } !skip { print } /^\*END/ { skip = 0 }' $< > $@

check-flat-timing: $(FLAT_INPUTS) $(FLAT)/thinned.spef
	@start=$$(date +%s); failed=0; \
	for mode in func shift; do \
	  FLAT_MODE=$$mode FLAT_TILE_SPEF=$(TILE_SPEF) $(flat_timing) > $(FLAT)/$$mode.log 2>&1 || failed=1; \
	  grep -E '^(FIGURE|FAIL)' $(FLAT)/$$mode.log | sed 's/^/  /' || true; \
	  tail -n 1 $(FLAT)/$$mode.log; \
	done; \
	if FLAT_MODE=func FLAT_TILE_SPEF=$(FLAT)/missing.spef $(flat_timing) > $(FLAT)/missing.log 2>&1; then \
	  echo "check-flat-timing FAIL: a missing SPEF passed"; exit 1; fi; \
	grep -q '^FAIL cannot read' $(FLAT)/missing.log || { echo "check-flat-timing FAIL: the missing SPEF was not reported"; exit 1; }; \
	if FLAT_MODE=func FLAT_TILE_SPEF=$(FLAT)/thinned.spef $(flat_timing) > $(FLAT)/thinned.log 2>&1; then \
	  echo "check-flat-timing FAIL: a thinned SPEF passed"; exit 1; fi; \
	echo "thinned tile SPEF: $$(grep '^FIGURE flat_nets_without_parasitics' $(FLAT)/thinned.log)"; \
	if [ $$failed -ne 0 ]; then echo "check-flat-timing FAIL on the $(CHECK_TOP) top, $$(($$(date +%s) - start)) s"; exit 1; fi; \
	echo "check-flat-timing PASS on the $(CHECK_TOP) top, the missing and the thinned SPEF fail, $$(($$(date +%s) - start)) s"

# SCAN ENABLE TREE
# The arrival of scan_en at every scan flop's scan enable and every clock gate's test enable at SS,
# from the pin with the driver and derates of the level's shift constraints, with the top read flat
# with its sixteen tiles. The latest must fit the part of the shift period that the port budget
# leaves, 10,000 ps less the 2,000 ps input delay and the 25 ps setup uncertainty. The sink's own setup
# time and clock arrival are left to the sign-off's timing. SCAN_ENABLE_LEVELS=mxu_tile reports the
# tile alone, which the bad inputs need. The bad inputs are a missing tile SPEF and the tile held to a
# budget 1 ps below its latest arrival.
SCAN_ENABLE := $(CHECK_OUT)/scan_enable
SCAN_ENABLE_BUDGET_PS ?= 7975
SCAN_ENABLE_LEVELS ?= mxu_tile galloon_mxu
SCAN_ENABLE_INPUTS := checks/scan_enable_tree.tcl $(TILE_NETLIST) $(TILE_SPEF) constraints/mxu_tile_shift.sdc \
	$(if $(filter galloon_mxu,$(SCAN_ENABLE_LEVELS)),$(TOP_NETLIST) $(TOP_SPEF) constraints/galloon_mxu_shift.sdc)

# $(1) is the level, $(2) the budget in ps, $(3) the tile SPEF, $(4) the name of the session's files.
scan_enable_session = SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_BUDGET_PS=$(2) SCAN_ENABLE_TILE_NETLIST=$(TILE_NETLIST) \
	SCAN_ENABLE_TILE_SPEF=$(3) SCAN_ENABLE_TOP_NETLIST=$(TOP_NETLIST) SCAN_ENABLE_TOP_SPEF=$(TOP_SPEF) \
	SCAN_ENABLE_REPORT=$(SCAN_ENABLE)/$(4).txt $(call run_script,$(1),checks/scan_enable_tree.tcl) > $(SCAN_ENABLE)/$(4).log 2>&1

check-scan-enable: $(SCAN_ENABLE_INPUTS)
	@start=$$(date +%s); failed=0; mkdir -p $(SCAN_ENABLE); \
	for level in $(SCAN_ENABLE_LEVELS); do \
	  $(call scan_enable_session,$$level,$(SCAN_ENABLE_BUDGET_PS),$(TILE_SPEF),$$level) || failed=1; \
	  grep -E '^(FIGURE|FAIL)' $(SCAN_ENABLE)/$$level.log | sed 's/^/  /' || true; \
	  tail -n 1 $(SCAN_ENABLE)/$$level.log; \
	done; \
	if $(call scan_enable_session,mxu_tile,$(SCAN_ENABLE_BUDGET_PS),$(SCAN_ENABLE)/missing.spef,missing); then \
	  echo "check-scan-enable FAIL: a missing SPEF passed"; exit 1; fi; \
	grep -q '^FAIL cannot read' $(SCAN_ENABLE)/missing.log || { echo "check-scan-enable FAIL: the missing SPEF was not reported"; exit 1; }; \
	latest=$$(awk '$$2 == "scan_enable_mxu_tile_all_latest_ps" { print $$3 }' $(SCAN_ENABLE)/mxu_tile.log 2>/dev/null); \
	[ -n "$$latest" ] || { echo "check-scan-enable FAIL: no latest arrival of the tile for the short budget"; exit 1; }; \
	short=$$(awk -v latest=$$latest 'BEGIN { printf "%.1f", latest - 1 }'); \
	if $(call scan_enable_session,mxu_tile,$$short,$(TILE_SPEF),short); then \
	  echo "check-scan-enable FAIL: the tile passed a budget of $$short ps"; exit 1; fi; \
	grep -q '^FAIL the latest arrival.* over the budget' $(SCAN_ENABLE)/short.log \
	  || { echo "check-scan-enable FAIL: the short budget was not reported"; exit 1; }; \
	echo "missing SPEF: $$(grep -m 1 '^FAIL' $(SCAN_ENABLE)/missing.log)"; \
	echo "budget of $$short ps: $$(grep -m 1 '^FAIL' $(SCAN_ENABLE)/short.log)"; \
	if [ $$failed -ne 0 ]; then echo "check-scan-enable FAIL on $(SCAN_ENABLE_LEVELS), $$(($$(date +%s) - start)) s"; exit 1; fi; \
	echo "check-scan-enable PASS on $(SCAN_ENABLE_LEVELS)$(if $(filter galloon_mxu,$(SCAN_ENABLE_LEVELS)), ($(CHECK_TOP) top)), the missing SPEF and the short budget fail, $$(($$(date +%s) - start)) s"

# TARGETS
# SLVT share, utilization and sinks from each level's database, and the idle ratio from two windows of
# the top testbench on the netlists. The RTL runs find the windows, and the netlist runs count the
# activity in them. The bad input is every limit set just below its figure.
TARGETS := $(CHECK_OUT)/targets
TARGET_BENCH := checks/targets.sv tb/galloon_mxu_tb.sv
TARGET_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

$(TARGETS)/mxu_tile.txt: $(TILE_DB) checks/targets.tcl
	@mkdir -p $(@D)
	TARGET_STEP=layout TARGET_DB=$< TARGET_FIGURES=$@.new $(call run_script,mxu_tile,checks/targets.tcl) \
	  > $(TARGETS)/mxu_tile.log 2>&1 || { tail -n 20 $(TARGETS)/mxu_tile.log; exit 1; }
	@mv $@.new $@

$(TARGETS)/galloon_mxu.txt: $(TOP_DB) checks/targets.tcl
	@mkdir -p $(@D)
	TARGET_STEP=layout TARGET_DB=$< TARGET_FIGURES=$@.new $(call run_script,galloon_mxu,checks/targets.tcl) \
	  > $(TARGETS)/galloon_mxu.log 2>&1 || { tail -n 20 $(TARGETS)/galloon_mxu.log; exit 1; }
	@mv $@.new $@

$(TARGETS)/windows.txt: $(TARGET_BENCH) $(TARGET_MODELS) $(RTL)
	@mkdir -p $(@D)
	{ echo "--top targets_tb -I rtl +period_ns=$(TB_PERIOD_NS)"; printf '%s\n' $(TARGET_BENCH) $(sort $(wildcard rtl/*.v)) \
	    $(TARGET_MODELS); } > $(TARGETS)/rtl.f
	for test in idle workload; do \
	  echo "+test=$$test" | cat $(TARGETS)/rtl.f - > $(TARGETS)/rtl_$$test.f; \
	  $(call check_simulate,$(TARGETS)/rtl_$$test.f,$(TARGETS)/rtl_$$test.log) \
	    || { tail -n 20 $(TARGETS)/rtl_$$test.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(TARGETS)/rtl_$$test.log || { echo "the $$test run did not pass"; exit 1; }; \
	done
	grep -h -E '^FIGURE (idle_start|idle_end)_ns' $(TARGETS)/rtl_idle.log > $@.new
	grep -h -E '^FIGURE load_(start|end)_ns' $(TARGETS)/rtl_workload.log >> $@.new
	@[ $$(wc -l < $@.new) -eq 4 ] || { echo "the runs gave no windows"; exit 1; }
	@mv $@.new $@

# $(1) is the window (idle or load), $(2) the bench's test.
define activity_run
$(TARGETS)/$(1).saif: $(TARGETS)/windows.txt $(TARGET_BENCH) $(TARGET_MODELS) $(CHECKS)/cells.v $(TILE_NETLIST) $(TOP_NETLIST)
	from=$$$$(awk '$$$$2 == "$(1)_start_ns" { printf "%d", $$$$3 * 1000 }' $$<); \
	to=$$$$(awk '$$$$2 == "$(1)_end_ns" { print $$$$3 }' $$<); \
	{ echo "--top targets_tb -I rtl +period_ns=$(TB_PERIOD_NS) +test=$(2) +stop_ns=$$$$to"; \
	  printf '%s\n' $(TARGET_BENCH) $(TARGET_MODELS) $(CHECKS)/cells.v $(TILE_NETLIST) $(TOP_NETLIST); } > $(TARGETS)/$(1).f; \
	$$(call check_activity,$(TARGETS)/$(1).f,$$@.new,$$$$from,$(TARGETS)/$(1).log) \
	  || { grep -m 5 -E 'ERROR|FAIL' $(TARGETS)/$(1).log; exit 1; }
	@grep -q '^ACTIVITY window ends' $(TARGETS)/$(1).log || { echo "the $(1) run ended before its window"; exit 1; }
	@mv $$@.new $$@
endef

$(eval $(call activity_run,idle,idle))
$(eval $(call activity_run,load,workload))

$(TARGETS)/power.txt: $(TARGETS)/idle.saif $(TARGETS)/load.saif $(TILE_NETLIST) $(TILE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) \
		checks/targets.tcl constraints/galloon_mxu_func.sdc
	TARGET_STEP=power TARGET_FIGURES=$@.new TARGET_CLOCKS=$(TOP_CLOCKS) TARGET_TILE_NETLIST=$(TILE_NETLIST) \
	  TARGET_TOP_NETLIST=$(TOP_NETLIST) TARGET_TILE_SPEF=$(TILE_SPEF) TARGET_TOP_SPEF=$(TOP_SPEF) \
	  TARGET_IDLE_ACTIVITY=$(TARGETS)/idle.saif TARGET_LOAD_ACTIVITY=$(TARGETS)/load.saif \
	  $(call run_script,galloon_mxu,checks/targets.tcl) > $(TARGETS)/power.log 2>&1 || { tail -n 20 $(TARGETS)/power.log; exit 1; }
	@mv $@.new $@

TARGET_FIGURES := $(TARGETS)/mxu_tile.txt $(TARGETS)/galloon_mxu.txt $(TARGETS)/power.txt

check-targets: $(TARGET_FIGURES) checks/targets.tcl
	@cat $(TARGET_FIGURES) | sed 's/^/  /'; \
	grep -h '^worst' $(TARGETS)/mxu_tile.log $(TARGETS)/galloon_mxu.log | sed 's/^/  /' || true; \
	if TARGET_SPOIL=1 TARGET_STEP=judge TARGET_FIGURES= TARGET_INPUTS="$(TARGET_FIGURES)" tclsh checks/targets.tcl \
	    > $(TARGETS)/spoiled.log 2>&1; then echo "check-targets FAIL: the spoiled limits passed"; exit 1; fi; \
	[ $$(grep -c '^FAIL' $(TARGETS)/spoiled.log) -eq 11 ] || { echo "check-targets FAIL: a spoiled limit passed"; \
	  cat $(TARGETS)/spoiled.log; exit 1; }; \
	echo "spoiled limits: $$(tail -n 1 $(TARGETS)/spoiled.log)"; \
	status=0; TARGET_STEP=judge TARGET_FIGURES= TARGET_INPUTS="$(TARGET_FIGURES)" tclsh checks/targets.tcl \
	  > $(TARGETS)/judge.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(TARGETS)/judge.log | sed 's/^/  /' || true; \
	echo "check-targets $$(tail -n 1 $(TARGETS)/judge.log | sed 's/^TARGETS //') on the $(CHECK_TOP) top"; \
	exit $$status

# POWER BREAKDOWN
# The power of the targets check split by group and by unit, at idle and at full load, with the
# registers and clock gates that take edges in each window. The inputs default to those of the
# targets check. POWER_BUILD names another build folder, such as a release's, whose files are then read
# in place and whose breakdown goes to a folder of its own. The bad input is the head of the idle
# activity with the bench's scope renamed, which the reader must refuse.
POWER_BUILD ?= build
power_input = $(patsubst build/%,$(POWER_BUILD)/%,$(1))
POWER_TILE_NETLIST ?= $(call power_input,$(TILE_NETLIST))
POWER_TILE_SPEF ?= $(call power_input,$(TILE_SPEF))
POWER_TOP_NETLIST ?= $(call power_input,$(TOP_NETLIST))
POWER_TOP_SPEF ?= $(call power_input,$(TOP_SPEF))
POWER_IDLE_ACTIVITY ?= $(call power_input,$(TARGETS)/idle.saif)
POWER_LOAD_ACTIVITY ?= $(call power_input,$(TARGETS)/load.saif)
POWER_FIGURES ?= $(call power_input,$(TARGETS)/power.txt)
POWER_TILE ?= u_tile_0
POWER_OUT := $(CHECK_OUT)/power_breakdown$(if $(filter-out build,$(POWER_BUILD)),/$(notdir $(POWER_BUILD)))
POWER_INPUTS := $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_IDLE_ACTIVITY) \
	$(POWER_LOAD_ACTIVITY) $(POWER_FIGURES) checks/power_breakdown.tcl constraints/galloon_mxu_func.sdc flow/common/kit.tcl

# $(1) is the idle activity, $(2) the folder of the run's files.
power_breakdown = mkdir -p $(2) && POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_IDLE_ACTIVITY=$(1) \
	POWER_LOAD_ACTIVITY=$(POWER_LOAD_ACTIVITY) POWER_FIGURES=$(POWER_FIGURES) POWER_CLOCKS=$(TOP_CLOCKS) \
	POWER_TILE=$(POWER_TILE) POWER_REPORTS=$(2) POWER_TABLE=$(2)/table.txt \
	$(call run_script,galloon_mxu,checks/power_breakdown.tcl) > $(2)/run.log 2>&1

$(POWER_OUT)/wrong_scope.saif: $(POWER_IDLE_ACTIVITY)
	@mkdir -p $(@D)
	{ head -n 40 $< | sed 's/^(INSTANCE bench$$/(INSTANCE testbench/'; printf ')\n)\n)\n)\n)\n'; } > $@

$(POWER_OUT)/breakdown.txt: $(POWER_INPUTS) $(POWER_OUT)/wrong_scope.saif
	@start=$$(date +%s); \
	if $(call power_breakdown,$(POWER_OUT)/wrong_scope.saif,$(POWER_OUT)/wrong_scope); then \
	  echo "power-breakdown FAIL: the wrong scope passed"; exit 1; fi; \
	grep -q '^FAIL the idle activity .* is not read' $(POWER_OUT)/wrong_scope/run.log \
	  || { echo "power-breakdown FAIL: the wrong scope was not reported"; tail -n 5 $(POWER_OUT)/wrong_scope/run.log; exit 1; }; \
	$(call power_breakdown,$(POWER_IDLE_ACTIVITY),$(POWER_OUT)) \
	  || { grep '^FAIL' $(POWER_OUT)/run.log || tail -n 20 $(POWER_OUT)/run.log; exit 1; }; \
	{ cat $(POWER_OUT)/table.txt; echo; echo "wrong scope: $$(grep -m 1 '^FAIL' $(POWER_OUT)/wrong_scope/run.log)"; \
	  tail -n 1 $(POWER_OUT)/run.log | sed "s/\$$/, $$(($$(date +%s) - start)) s/"; } > $@.new
	@mv $@.new $@

power-breakdown: $(POWER_OUT)/breakdown.txt
	@cat $<

# TILE VIEWS
# The tile's Liberty view of each corner against the tile's own timing, at the worst slew and load that
# the routed top gives each tile pin. The top, the routed tile netlist with its parasitics and a wrapper
# of the view's cell are timed in sessions of their own, from netlists, so that no setting that the
# router keeps in its databases enters. The scan ports are compared again in shift, where scan_en is
# left free as in the shift constraints, so its own setup and hold arcs are compared there too. The bad
# input is a copy of the SS view with the clock to output tables of res_out[255] and scan_out[0] and
# the check tables of scan_en scaled by 1.1.
# VIEW_FOLDER may name another folder of views, whose files then go to a folder of their own.
VIEW_FOLDER ?= build/mxu_tile
VIEWS_AGREED := $(CHECKS)/tile_views/agreement.txt
VIEWS := $(CHECKS)/tile_views$(if $(filter-out build/mxu_tile,$(VIEW_FOLDER)),/$(notdir $(VIEW_FOLDER)))
VIEW_CORNERS := SS TT FF
VIEW_TOP := build/galloon_mxu/final.v build/galloon_mxu/final.spef
VIEW_TILE := $(TILE_NETLIST) $(TILE_SPEF)
VIEW_INPUTS := $(VIEW_TOP) $(VIEW_TILE) $(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/mxu_tile_$(corner).lib) \
	checks/tile_views.tcl constraints/galloon_mxu_func.sdc constraints/mxu_tile_func.sdc constraints/mxu_tile_shift.sdc \
	flow/common/kit.tcl

# $(1) is the corner, $(2) the view, $(3) the log, $(4) the step and its files.
view_session = { $(4) VIEW_CORNER=$(1) VIEW_LIB=$(2) $(call run_script,mxu_tile,checks/tile_views.tcl) > $(3) 2>&1 \
	|| { grep -E '^(FAIL|Error)' $(3) || tail -n 5 $(3); false; }; }

# $(1) is the corner, $(2) the view, $(3) the folder for the corner's files. Each session's faults are
# printed, and the judgement's figures and verdicts.
compare_views = mkdir -p $(3) \
	&& $(call view_session,$(1),$(2),$(3)/top.log,VIEW_STEP=top VIEW_INPUTS="$(VIEW_TOP)" VIEW_FIGURES=$(3)/top.txt) \
	&& $(call view_session,$(1),$(2),$(3)/tile.log,VIEW_STEP=tile VIEW_INPUTS="$(3)/top.txt $(VIEW_TILE)" \
	  VIEW_FIGURES=$(3)/tile.txt VIEW_WRAPPER=$(3)/wrapper.v) \
	&& $(call view_session,$(1),$(2),$(3)/view.log,VIEW_STEP=view VIEW_INPUTS="$(3)/top.txt $(3)/wrapper.v" \
	  VIEW_FIGURES=$(3)/view.txt) \
	&& { VIEW_STEP=judge VIEW_CORNER=$(1) VIEW_INPUTS="$(3)/top.txt $(3)/tile.txt $(3)/view.txt" VIEW_TABLE=$(3)/table.txt \
	  tclsh checks/tile_views.tcl > $(3)/judge.log 2>&1; status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(3)/judge.log | sed 's/^/  /'; \
	  tail -n 1 $(3)/judge.log; test $$status -eq 0; }

$(VIEWS)/spoiled_SS.lib: $(VIEW_FOLDER)/mxu_tile_SS.lib
	@mkdir -p $(@D)
	awk 'pin && /^ *pin\(/ { pin = 0 } \
	  index($$0, "pin(\"res_out[255]\")") || index($$0, "pin(\"scan_out[0]\")") || index($$0, "pin(\"scan_en\")") { pin = 1 } \
	  pin && /(cell_(rise|fall)|(rise|fall)_constraint)\(/ { table = 1 } table && /}/ { table = 0 } \
	  table && /"/ { out = ""; while (match($$0, /-?[0-9]+(\.[0-9]+)?/)) { \
	    out = out substr($$0, 1, RSTART - 1) sprintf("%.2f", 1.1 * substr($$0, RSTART, RLENGTH)); \
	    $$0 = substr($$0, RSTART + RLENGTH) } $$0 = out $$0 } { print }' $< > $@
	@! cmp -s $< $@ || { echo "the spoiled view is unchanged"; exit 1; }

# The summary is written only when every corner agrees and the spoiled view fails.
$(VIEWS)/agreement.txt: $(VIEW_INPUTS) $(VIEWS)/spoiled_SS.lib
	@start=$$(date +%s); failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call compare_views,$$corner,$(VIEW_FOLDER)/mxu_tile_$$corner.lib,$(VIEWS)/$$corner) || failed=1; \
	done; \
	if $(call compare_views,SS,$(VIEWS)/spoiled_SS.lib,$(VIEWS)/spoiled) > $(VIEWS)/spoiled.log 2>&1; then \
	  echo "check-tile-views FAIL: the spoiled view passed"; exit 1; fi; \
	for arc in 'res_out\[255\] +output_max' 'shift:scan_out\[0\] +output_max' 'shift:scan_en +setup' 'shift:scan_en +hold'; do \
	  grep -q -E "^$$arc"'_(rise|fall) .* FAIL$$' $(VIEWS)/spoiled/table.txt \
	    || { echo "check-tile-views FAIL: the spoiled arcs $$arc were not found"; exit 1; }; \
	done; \
	echo "spoiled SS view: $$(grep -E '^  FAIL SS (output_max|shift output_max|shift setup|shift hold):' $(VIEWS)/spoiled.log \
	  | sed 's/^ *//' | paste -s -d ';' | sed 's/;/; /g')"; \
	if [ $$failed -ne 0 ]; then echo "check-tile-views FAIL: the views of $(VIEW_FOLDER) differ from the tile, $$(($$(date +%s) - start)) s"; exit 1; fi; \
	grep -h '^FIGURE' $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(corner)/judge.log) > $@.new; \
	echo "check-tile-views PASS: the views of $(VIEW_FOLDER) agree with the tile at $(VIEW_CORNERS), the spoiled view fails," \
	  "$$(($$(date +%s) - start)) s" >> $@.new; \
	mv $@.new $@

check-tile-views: $(VIEWS)/agreement.txt
	@tail -n 1 $<

# STICKY BIT OF THE BLOCK VALUE
# The block value's trailing-zero count feeds only the sticky bit of the alignment. With bit 30 of the
# block value taken as zero there, the written result is proved unchanged for every block and every
# accumulator. The bad input takes bit 20 as zero instead, which does change results.
STICKY := $(CHECKS)/sticky

check-sticky: checks/sticky_proof.ys rtl/mxu_accumulator.v rtl/mxu_clock_gate.v
	@start=$$(date +%s); \
	for bit in 30 20; do \
	  dir=$(STICKY)/bit_$$bit; mkdir -p $$dir; \
	  cp rtl/mxu_accumulator.v rtl/mxu_clock_gate.v $$dir/; \
	  sed -e "s/trailing_zeros({23'd0, mantissa_12})/trailing_zeros({23'd0, mantissa_12 \& ~(41'd1 << $$bit)})/" \
	    -e 's/^module mxu_accumulator /module mxu_accumulator_mutant /' rtl/mxu_accumulator.v > $$dir/mutant.v; \
	  grep -q "41'd1 << $$bit" $$dir/mutant.v || { echo "check-sticky FAIL: bit $$bit not applied"; exit 1; }; \
	  (cd $$dir && yosys -q -l proof.log -s $(CURDIR)/checks/sticky_proof.ys > /dev/null 2>&1) || true; \
	  echo "bit $$bit: $$(grep -o 'SAT proof finished.*' $$dir/proof.log || echo 'no proof result')"; \
	done; \
	grep -q 'no model found: SUCCESS' $(STICKY)/bit_30/proof.log || { echo "check-sticky FAIL: bit 30 changes a result"; exit 1; }; \
	grep -q 'model found: FAIL' $(STICKY)/bit_20/proof.log || { echo "check-sticky FAIL: the bad input passed"; exit 1; }; \
	echo "check-sticky PASS: bit 30 proved without effect, bit 20 changes a result, $$(($$(date +%s) - start)) s"

# PORT BUDGETS
# The worst slack of the port paths of each level at SS and FF, once under the project's functional
# SDC and once under the hand-off SDC of the same corner, each in a session of its own, with the table
# of both and their difference. PORT_BUILD names another build folder, such as a release's, whose files
# are then read in place and whose results go to a folder of their own. The bad inputs are a missing
# SDC, the tile's SS hand-off SDC without its first maximum input delay, and a table that lacks the
# figures of a session.
PORT_BUILD ?= build
PORTS := $(CHECKS)/port_budgets$(if $(filter-out build,$(PORT_BUILD)),/$(notdir $(PORT_BUILD)))
PORT_LEVELS := mxu_tile galloon_mxu
PORT_CORNERS := SS FF
PORT_INPUTS := $(foreach level,$(PORT_LEVELS),$(PORT_BUILD)/$(level)/final.v $(PORT_BUILD)/$(level)/final.spef \
	$(foreach corner,$(PORT_CORNERS),$(PORT_BUILD)/$(level)/handoff/$(level)_func_$(corner).sdc)) \
	$(foreach corner,$(PORT_CORNERS),$(PORT_BUILD)/mxu_tile/mxu_tile_$(corner).lib) \
	$(foreach level,$(PORT_LEVELS),constraints/$(level)_func.sdc) checks/port_budgets.tcl flow/common/kit.tcl

# $(1) is the level, $(2) the corner, $(3) the SDC, $(4) the name of the session's files.
port_session = PORT_STEP=time PORT_LEVEL=$(1) PORT_CORNER=$(2) PORT_NETLIST=$(PORT_BUILD)/$(1)/final.v \
	PORT_SPEF=$(PORT_BUILD)/$(1)/final.spef PORT_TILE_VIEW=$(PORT_BUILD)/mxu_tile/mxu_tile_$(2).lib PORT_SDC=$(3) \
	PORT_FIGURES=$(PORTS)/$(4).txt PORT_REPORTS=$(PORTS)/$(4) $(call run_script,$(1),checks/port_budgets.tcl) \
	> $(PORTS)/$(4).log 2>&1

$(PORTS)/cut_handoff_SS.sdc: $(PORT_BUILD)/mxu_tile/handoff/mxu_tile_func_SS.sdc
	@mkdir -p $(@D)
	sed '0,/^set_input_delay .* -max /{//d}' $< > $@
	@! cmp -s $< $@ || { echo "the cut SDC is unchanged"; exit 1; }

$(PORTS)/table.txt: $(PORT_INPUTS) $(PORTS)/cut_handoff_SS.sdc
	@start=$$(date +%s); failed=0; inputs=; \
	rm -f $(PORTS)/*.txt; \
	for level in $(PORT_LEVELS); do \
	  for corner in $(PORT_CORNERS); do \
	    for sdc in project handoff; do \
	      file=constraints/$${level}_func.sdc; \
	      [ $$sdc = project ] || file=$(PORT_BUILD)/$$level/handoff/$${level}_func_$$corner.sdc; \
	      name=$${level}_$${corner}_$$sdc; \
	      $(call port_session,$$level,$$corner,$$file,$$name) \
	        || { failed=1; grep '^FAIL' $(PORTS)/$$name.log || tail -n 5 $(PORTS)/$$name.log; }; \
	    done; \
	    inputs="$$inputs $$level $$corner $(PORTS)/$${level}_$${corner}_project.txt $(PORTS)/$${level}_$${corner}_handoff.txt"; \
	  done; \
	done; \
	if $(call port_session,mxu_tile,SS,$(PORTS)/missing.sdc,missing); then \
	  echo "check-port-budgets FAIL: a missing SDC passed"; exit 1; fi; \
	grep -q '^FAIL cannot read' $(PORTS)/missing.log || { echo "check-port-budgets FAIL: the missing SDC was not reported"; exit 1; }; \
	if $(call port_session,mxu_tile,SS,$(PORTS)/cut_handoff_SS.sdc,cut); then \
	  echo "check-port-budgets FAIL: the cut hand-off SDC passed"; exit 1; fi; \
	grep -q '^FAIL .* leaves ports without a delay' $(PORTS)/cut.log \
	  || { echo "check-port-budgets FAIL: the cut hand-off SDC was not reported"; exit 1; }; \
	if PORT_STEP=table PORT_INPUTS="mxu_tile SS $(PORTS)/missing.txt $(PORTS)/mxu_tile_SS_handoff.txt" \
	    tclsh checks/port_budgets.tcl > $(PORTS)/missing_table.log 2>&1; then \
	  echo "check-port-budgets FAIL: a table without figures passed"; exit 1; fi; \
	status=0; PORT_STEP=table PORT_INPUTS="$$inputs" tclsh checks/port_budgets.tcl > $(PORTS)/table.log 2>&1 || status=1; \
	{ grep -v '^PORT BUDGETS' $(PORTS)/table.log; echo; \
	  echo "missing SDC: $$(grep -m 1 '^FAIL' $(PORTS)/missing.log)"; \
	  echo "cut hand-off SDC: $$(grep '^FAIL' $(PORTS)/cut.log | paste -s -d ';' | sed 's/;/; /g')"; \
	  echo "table without figures: $$(tail -n 1 $(PORTS)/missing_table.log)"; } > $@.new; \
	if [ $$failed -ne 0 ] || [ $$status -ne 0 ]; then cat $@.new; rm $@.new; \
	  echo "check-port-budgets FAIL on $(PORT_BUILD), $$(($$(date +%s) - start)) s"; exit 1; fi; \
	echo "check-port-budgets PASS on $(PORT_BUILD), the bad inputs fail, $$(($$(date +%s) - start)) s" >> $@.new; \
	mv $@.new $@

check-port-budgets: $(PORTS)/table.txt
	@cat $<

# ALL
# Every check runs even after a failure, and the last line counts them.
CHECK_STEPS := check-scan-shift check-reset-x check-flat-timing check-scan-enable check-targets check-tile-views check-sticky

check-all:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-scan-shift check-reset-x check-flat-timing check-scan-enable check-targets check-tile-views check-sticky \
	check-all power-breakdown check-port-budgets
