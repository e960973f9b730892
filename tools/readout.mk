# monitor-mode image readout testbench (tests/readout) on Verilator, with the options of the
# sign-off bench check, on one level's RTL and case

READOUT_BUILD ?= $(BUILD_REAL)/readout
READOUT_CPUS ?=
READOUT_THREADS ?= 2
READOUT_LEVEL ?= tiree_gwi
READOUT_RTL ?= $(BENCH_RTL)
READOUT_CASE ?= tests/cases/monitor/
READOUT_PERIOD ?= $(CLK_HI_PERIOD)
READOUT_ARGS ?=
READOUT_DIR = $(READOUT_BUILD)/$(READOUT_LEVEL)
READOUT_SOURCES = tests/readout/tiree_gwi_readout_tb.sv $(READOUT_RTL) $(BENCH_LIBS)
readout_pin = $(if $(READOUT_CPUS),taskset -c $(READOUT_CPUS))

.PHONY: monitor-readout

$(READOUT_DIR)/simv: $(READOUT_SOURCES)
	@mkdir -p $(dir $@)
	$(readout_pin) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --build-jobs $(READOUT_THREADS) $(BENCH_DEFINES) --top-module tiree_gwi_readout_tb -Mdir $(dir $@) -o simv \
	    $(READOUT_SOURCES) > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

# a run passes on exit status 0, READOUT PASS as its last line before Verilator's own trailer,
# and at least one figure
monitor-readout: $(READOUT_DIR)/simv
	@rm -f $(READOUT_DIR)/figure.txt
	$(readout_pin) $(READOUT_DIR)/simv +case=$(READOUT_CASE) +period_ns=$(READOUT_PERIOD) $(READOUT_ARGS) \
	    > $(READOUT_DIR)/run.log 2>&1; echo $$? > $(READOUT_DIR)/run.log.status
	@status=$$(cat $(READOUT_DIR)/run.log.status); \
	last=$$(grep -v '^- ' $(READOUT_DIR)/run.log | tail -n 1); \
	figures=$$(grep '^readout clk_acq cycles [0-9][0-9]*$$' $(READOUT_DIR)/run.log | awk '{print $$4}' | tr '\n' ' '); \
	if [ "$$status" != 0 ] || [ "$$last" != "READOUT PASS" ] || [ -z "$$figures" ]; then \
	    grep -e '^ERROR' -e '^readout' -e 'READOUT' $(READOUT_DIR)/run.log | head -n 12; \
	    echo "FAILED (exit $$status): $(READOUT_DIR)/run.log"; exit 1; fi; \
	echo "$(READOUT_LEVEL) monitor-mode readout, clk_acq cycles per image: $$figures(clk_hi $(READOUT_PERIOD) ns, $(READOUT_DIR)/run.log)" \
	    | tee $(READOUT_DIR)/figure.txt
