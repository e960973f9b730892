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

.PHONY: power-ratio

# poppy's own closing lines start with "poppy: "
$(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd: $(POWER_BUILD)/%.vcd: $(POWER_SOURCES) $(POWER_CASES) tests/power/run.sh
	sh tests/power/run.sh $@ $(POWER_WINDOW_$*) '^poppy: ' \
	    taskset -c $(POWER_CPUS) poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --top tiree_gwi_tb --top activity_dump --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	    --cache $(POWER_BUILD)/cache $(POWER_SOURCES) +test=$* +period_ns=$(POWER_PERIOD)

power-ratio: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd scripts/power_ratio.tcl
	MACRO_VIEWS=$(MACRO_VIEWS) taskset -c $(POWER_CPUS) tclsh scripts/power_ratio.tcl $(POWER_NETLIST) \
	    $(POWER_RESULTS)/$(POWER_STAGE) $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/workload.vcd tiree_gwi_tb/dut \
	    $(POWER_BUILD)/power_ratio.rpt
