# TESTBENCH

TB_BUILD := build/tb
TB_BINARY := $(TB_BUILD)/obj/Vgalloon_mxu_tb
TB_SOURCES := tb/galloon_mxu_tb.sv $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v))
TB_RUNS := formats config sets gaps backpressure reset latency idle workload rates vectors withheld_load \
  partial_scale_word scale_before_read restart_storm
TB_PERIOD_NS := 0.8333
TB_ARGS ?=

$(TB_BINARY): $(TB_SOURCES) rtl/mxu_params.vh
	@mkdir -p $(TB_BUILD)
	$(call bench_build,$(TB_BUILD)/obj,galloon_mxu_tb,$(TB_SOURCES)) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# A run passes when its last BENCH line is BENCH PASS and nothing failed on the way.
sim-%: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@log=$(TB_BUILD)/logs/$*.log; \
	start=$$(date +%s.%N); \
	status=0; \
	$(TB_BINARY) +test=$* $(TB_ARGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^FIGURE' $$log | sed 's/^/  /' || true; \
	if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
	   || [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	  grep -m 5 -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/  /'; \
	  printf 'sim %-14s FAIL  %6.2f s\n' $* $$seconds; exit 1; \
	fi; \
	printf 'sim %-14s PASS  %6.2f s\n' $* $$seconds

sim: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; \
	exit $$failed

.PHONY: sim
