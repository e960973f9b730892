# testbench runs: poppy for day-to-day work, Verilator as the sign-off runs it

SIM_BUILD ?= $(BUILD_REAL)/sim
SIM_THREADS ?= 2
CLK_HI_PERIOD ?= 12.12

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*.sv))
BENCH_LIBS = $(wildcard tb/models/*.v) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
BENCH_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=
# a level's copy names its own bench files and case folder
BENCH_TB ?= tb/tiree_gwi_tb.sv
INTERNAL_TB ?= tb/tiree_gwi_internal_tb.sv
BENCH_ARGS ?=
BENCH_SOURCES = $(BENCH_TB) $(BENCH_RTL) $(BENCH_LIBS)
RATE_SOURCES = tests/rate_switch/tiree_gwi_rate_tb.sv $(BENCH_RTL) $(BENCH_LIBS)
INTERNAL_SOURCES = $(INTERNAL_TB) $(BENCH_SOURCES)

BENCH_RUNS = workload frame monitor rate_switch config stalls malformed idle reset_core reset_acq reset_sweep reset_backlog
RUN_ARGS_stalls = +seed=1

# a run passes when the simulator exits with 0 and its last line, past the simulator's own trailer
# (Verilator's lines start with "- ", poppy's with "poppy: "), is BENCH PASS
bench_verdict = @status=$$(cat $(1).status); \
	last=$$(grep -v -e '^- ' -e '^poppy: ' $(1) | tail -n 1); \
	if [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -e '^ERROR' -e 'BENCH' $(1) | head -n 12; echo "FAILED (exit $$status): $(1)"; exit 1; fi

# the internal checks end with their counts, so the bench's own verdict line comes before them
internal_verdict = @status=$$(cat $(1).status); \
	if [ "$$status" != 0 ] || ! grep -qx 'BENCH PASS' $(1) || grep -q '^ERROR' $(1); then \
	    grep -e '^ERROR' -e 'BENCH' $(1) | head -n 12; echo "FAILED (exit $$status): $(1)"; exit 1; fi; \
	grep '^internal checks' $(1)

.PHONY: sim bench bench-build rate-switch internal-sim internal-bench

# poppy
sim: $(addprefix sim-,$(BENCH_RUNS))

sim-%:
	@mkdir -p $(SIM_BUILD)/poppy
	poppy sim $(BENCH_DEFINES) --timescale 1ns/1ps --top tiree_gwi_tb --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache $(BENCH_SOURCES) \
	    +test=$* $(RUN_ARGS_$*) +period_ns=$(CLK_HI_PERIOD) > $(SIM_BUILD)/poppy/$*.log 2>&1; \
	    echo $$? > $(SIM_BUILD)/poppy/$*.log.status
	$(call bench_verdict,$(SIM_BUILD)/poppy/$*.log)

# Verilator, with the options of the sign-off bench check
VERILATOR_BENCH = $(SIM_BUILD)/verilator/bench/simv

$(VERILATOR_BENCH): $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --build-jobs $(SIM_THREADS) $(BENCH_DEFINES) --top-module tiree_gwi_tb -Mdir $(dir $@) -o simv \
	    $(BENCH_SOURCES) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

bench-build: $(VERILATOR_BENCH)

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(VERILATOR_BENCH)
	$(VERILATOR_BENCH) +test=$* $(RUN_ARGS_$*) +period_ns=$(CLK_HI_PERIOD) > $(SIM_BUILD)/verilator/$*.log 2>&1; \
	    echo $$? > $(SIM_BUILD)/verilator/$*.log.status
	$(call bench_verdict,$(SIM_BUILD)/verilator/$*.log)

# the bench with the internal checks beside it, on both simulators
internal-sim: $(addprefix internal-sim-,$(BENCH_RUNS))

internal-sim-%:
	@mkdir -p $(SIM_BUILD)/poppy
	poppy sim $(BENCH_DEFINES) --timescale 1ns/1ps --top tiree_gwi_internal_tb --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache $(INTERNAL_SOURCES) \
	    +test=$* $(RUN_ARGS_$*) $(BENCH_ARGS) +period_ns=$(CLK_HI_PERIOD) > $(SIM_BUILD)/poppy/internal-$*.log 2>&1; \
	    echo $$? > $(SIM_BUILD)/poppy/internal-$*.log.status
	$(call internal_verdict,$(SIM_BUILD)/poppy/internal-$*.log)

# Verilator starts these runs from random register values, as the four-state runs start from unknowns,
# so that a register that the core reset fails to clear shows in both
VERILATOR_INTERNAL = $(SIM_BUILD)/verilator/internal/simv
INTERNAL_SEED ?= 1

$(VERILATOR_INTERNAL): $(INTERNAL_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique \
	    --build-jobs $(SIM_THREADS) $(BENCH_DEFINES) --top-module tiree_gwi_internal_tb -Mdir $(dir $@) -o simv \
	    $(INTERNAL_SOURCES) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

internal-bench: $(addprefix internal-bench-,$(BENCH_RUNS))

internal-bench-%: $(VERILATOR_INTERNAL)
	$(VERILATOR_INTERNAL) +verilator+rand+reset+2 +verilator+seed+$$(( $$(echo $* $(INTERNAL_SEED) | cksum | cut -d ' ' -f 1) % 65536 + 1 )) +test=$* $(RUN_ARGS_$*) \
	    $(BENCH_ARGS) +period_ns=$(CLK_HI_PERIOD) > $(SIM_BUILD)/verilator/internal-$*.log 2>&1; \
	    echo $$? > $(SIM_BUILD)/verilator/internal-$*.log.status
	$(call internal_verdict,$(SIM_BUILD)/verilator/internal-$*.log)

# rate-change bench, which probes the clk_core multiplexer
rate-switch:
	sh tests/rate_switch/run.sh $(SIM_BUILD)/poppy/rate_switch_clock.log \
	    poppy sim $(BENCH_DEFINES) --timescale 1ns/1ps --top tiree_gwi_rate_tb --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache $(RATE_SOURCES) +period_ns=$(CLK_HI_PERIOD) $(RATE_ARGS)
