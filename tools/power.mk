# idle and sustained-load power of the routed netlist, from the bench run on poppy

POWER_BUILD ?= $(BUILD_REAL)/power
POWER_RESULTS ?= $(BUILD)/pnr/results
POWER_STAGE ?= 9_final
POWER_NETLIST = $(POWER_RESULTS)/$(POWER_STAGE).v
POWER_CPUS ?= 10-13
POWER_THREADS ?= 4
POWER_PERIOD ?= 12.12

POWER_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
POWER_SOURCES = tb/tiree_gwi_tb.sv tests/power/activity_dump.sv $(POWER_NETLIST) $(wildcard tb/models/*.v) \
	$(POWER_CELLS)/primitives.v $(POWER_CELLS)/sky130_fd_sc_hd.v
POWER_CASES = $(wildcard tests/cases/idle/* tests/cases/workload/*)

# window figures printed by each run
POWER_WINDOW_idle = idle
POWER_WINDOW_workload = steady

.PHONY: power-ratio power-doc power-bad-input register-edges

# poppy's own closing lines start with "poppy: "
$(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd: $(POWER_BUILD)/%.vcd: $(POWER_SOURCES) $(POWER_CASES) tests/power/run.sh
	sh tests/power/run.sh $@ $(POWER_WINDOW_$*) '^poppy: ' \
	    taskset -c $(POWER_CPUS) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --top tiree_gwi_tb --top activity_dump --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	    --cache $(POWER_BUILD)/cache $(POWER_SOURCES) +test=$* +period_ns=$(POWER_PERIOD)

POWER_DEF = $(POWER_RESULTS)/$(POWER_STAGE).def
POWER_LIMITS = signoff/tiree_gwi.limits.toml
POWER_VIEWS = $(foreach m,$(SRAM_MACROS),$(MACRO_VIEWS)/$(m).lib $(MACRO_VIEWS)/$(m).lef)
POWER_RATIO = taskset -c $(POWER_CPUS) tclsh scripts/power_ratio.tcl $(POWER_NETLIST) \
	$(POWER_RESULTS)/$(POWER_STAGE) $(POWER_DEF) $(POWER_LIMITS) tiree_gwi_tb/dut

# figures in $(POWER_BUILD)/power_figures.txt, one line each, and the summary in power_ratio.rpt
power-ratio: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd scripts/power_ratio.tcl $(POWER_VIEWS)
	MACRO_VIEWS=$(MACRO_VIEWS) $(POWER_RATIO) $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd $(POWER_BUILD)

# The document's tables are written from the figures even when the ratio is over its limit,
# but never from the figures of an earlier run. POWER_RUN names the run record.
power-doc:
	@test -n "$(POWER_RUN)" || { echo "power-doc: name the run record with POWER_RUN=NAME"; exit 1; }
	rm -f $(POWER_BUILD)/power_figures.txt
	$(MAKE) --no-print-directory power-ratio || test -f $(POWER_BUILD)/power_figures.txt
	python3 scripts/power_tables.py $(POWER_BUILD)/power_figures.txt doc/power_figures.rst --run $(POWER_RUN) \
	    --command "make power-doc POWER_STAGE=$(POWER_STAGE) POWER_RUN=$(POWER_RUN)"

# the ratio must refuse activity files that leave out units
power-bad-input: $(POWER_BUILD)/idle.vcd scripts/power_ratio.tcl $(POWER_VIEWS)
	MACRO_VIEWS=$(MACRO_VIEWS) sh tests/power/bad_input.sh $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/bad_input $(POWER_RATIO)

# register clock edges of the RTL over the same windows, as an estimate of the register clock pins
# before a layout: every level of the RTL is dumped, and the synthesized netlist tells which gate
# clocks each register
EDGES_BUILD ?= $(BUILD_REAL)/register_edges
EDGES_SOURCES = tb/tiree_gwi_tb.sv tests/power/rtl_activity_dump.sv $(BENCH_RTL) $(wildcard tb/models/*.v) \
	$(POWER_CELLS)/primitives.v $(POWER_CELLS)/sky130_fd_sc_hd.v
# power of a register clocked in every clk_core cycle, in uW, for the estimate
EDGES_UW ?= 1.33

$(EDGES_BUILD)/idle.vcd $(EDGES_BUILD)/workload.vcd: $(EDGES_BUILD)/%.vcd: $(EDGES_SOURCES) $(POWER_CASES) tests/power/run.sh
	sh tests/power/run.sh $@ $(POWER_WINDOW_$*) '^poppy: ' \
	    taskset -c $(POWER_CPUS) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --top tiree_gwi_tb --top rtl_activity_dump --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	    --cache $(EDGES_BUILD)/cache $(EDGES_SOURCES) +test=$* +period_ns=$(POWER_PERIOD)

register-edges: $(EDGES_BUILD)/idle.vcd $(EDGES_BUILD)/workload.vcd
	@test -f $(SYNTH_NETLIST) || { echo "register edges: no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	@for run in idle workload; do \
	    taskset -c $(POWER_CPUS) python3 scripts/register_edges.py $(SYNTH_NETLIST) $(EDGES_BUILD)/$$run.vcd \
	        --uw-per-register $(EDGES_UW) > $(EDGES_BUILD)/$$run.txt || exit 1; \
	    grep '^register edges' $(EDGES_BUILD)/$$run.txt | sed "s/^register edges/$$run/"; \
	done
