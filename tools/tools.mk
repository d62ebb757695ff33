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
