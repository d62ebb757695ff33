# COMMANDS
# The tools' own commands, which the check before a whole sign-off run looks for.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# SYNTHESIS
# $(1) is the level; the script reads flow/$(1)/settings.tcl.
synthesize = LEVEL=$(1) THREADS=$(THREADS) gatesyn tools/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
	|| { tail -n 40 build/$(1)/logs/synth.log; exit 1; }

# PLACE AND ROUTE
# $(1) is the level, $(2) the stage script in flow/common.
run_stage = LEVEL=$(1) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks laypnr -exit flow/common/$(2).tcl \
	> build/$(1)/logs/$(2).log 2>&1 || { tail -n 40 build/$(1)/logs/$(2).log; exit 1; }

# $(1) is the level, $(2) a script of the project's own, run in the router's session.
run_script = LEVEL=$(1) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks laypnr -exit $(2)

# EQUIVALENCE
# $(1) is the level, $(2) its placed database, $(3) more words for the reference (black boxes).
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. Only its exit code 0 passes.
comma := ,
empty :=
space := $(empty) $(empty)
ss_libs = $(shell echo 'source flow/common/kit.tcl; puts [dict get $$corner_libs SS]' | tclsh)
define prove_equivalence
	@rm -rf build/$(1)/eqcheck
	@mkdir -p build/$(1)/eqcheck/in build/$(1)/logs
	NETLIST_DB=$(2) NETLIST_OUT=build/$(1)/eqcheck/in/net.v $(call run_script,$(1),flow/common/eq_netlist.tcl) \
		> build/$(1)/logs/eq_netlist.log 2>&1 || { tail -n 20 build/$(1)/logs/eq_netlist.log; exit 1; }
	gatesyn ref --top $(1) $(addprefix --lib ,$(ss_libs)) --remove-port scan_out -I rtl -y rtl $(3) \
		-o build/$(1)/eqcheck/in/ref.v --findings build/$(1)/eqcheck/findings.txt rtl/$(1).v \
		> build/$(1)/logs/eq_reference.log 2>&1 || { tail -n 20 build/$(1)/logs/eq_reference.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(ss_libs),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; } > build/$(1)/eqcheck/job.yaml
	cd $$(realpath build/$(1)/eqcheck) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -n 20 eqcheck.log; exit 1; }
	@grep -o 'Verdict: [A-Z]* (exit 0)' build/$(1)/eqcheck/eqcheck.log
endef

# $(1) is the level. The first INVx1 of the proved netlist becomes a buffer, and the same job must then
# end with exit code 1, a difference found.
define refute_mutant
	@rm -rf build/$(1)/eqcheck_bad
	@mkdir -p build/$(1)/eqcheck_bad/in
	@cp build/$(1)/eqcheck/job.yaml build/$(1)/eqcheck_bad/
	@cp build/$(1)/eqcheck/in/ref.v build/$(1)/eqcheck/in/ref.v.boxes build/$(1)/eqcheck_bad/in/
	@sed '0,/INVx1_ASAP7_75t_[LRS]*/s//BUFx2_ASAP7_75t_L/' build/$(1)/eqcheck/in/net.v > build/$(1)/eqcheck_bad/in/net.v
	@cd $$(realpath build/$(1)/eqcheck_bad) && status=0 && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; }; \
	  if [ $$status -ne 1 ]; then echo "equivalence check gave exit $$status on a netlist with one gate changed"; exit 1; fi
	@echo "equivalence check finds the changed gate (exit 1)"
endef

# The continuous integration calls the equivalence step by the checker's name.
ci-eqcheck: ci-equivalence
.PHONY: ci-eqcheck

# SIMULATION FOR THE PROJECT'S OWN CHECKS
# $(1) is a file of arguments (sources, defines, top and plusargs), $(2) the log. Runs are in four
# states without timing. The RTL's own assertions are left out, since a run that starts unknown trips
# them before its reset.
check_simulate = poppy sim --threads 4 -nospecify --no-assert -f $(1) > $(2) 2>&1

# $(1) is a file of arguments, $(2) the activity file of the design under the top testbench, counted
# from time $(3) in ps, $(4) the log.
check_activity = poppy sim --threads 4 -nospecify -f $(1) --activity $(2) --activity-scope targets_tb.bench.dut \
	--activity-from $(3) > $(4) 2>&1

# SIMULATION OF THE TESTBENCH
# $(1) is the build folder, $(2) the top module, $(3) the sources. The simulator compiles the bench
# in two states with Verilator's options, as the sign-off bench check does.
bench_build = poppy verilate --binary --timing -Wno-fatal -j 8 -Irtl --top-module $(2) --Mdir $(1) -O3 $(3)
