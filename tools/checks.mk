# design checks on poppy: reset from X on the RTL and on the synthesized netlist, and scan
# shift on the netlist written from the stitched layout

CHECKS_BUILD ?= $(BUILD_REAL)/checks
CHECKS_THREADS ?= 2

CHECK_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*.sv))
CHECK_LIBS = $(wildcard tb/models/*.v) $(CHECK_CELLS)/primitives.v $(CHECK_CELLS)/sky130_fd_sc_hd.v
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/tiree_gwi.v
CHECK_PNR ?= $(BUILD)/pnr

check_sim = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(CHECKS_THREADS) \
    --build-threads $(CHECKS_THREADS) --cache $(CHECKS_BUILD)/cache

.PHONY: reset-x reset-x-rtl reset-x-netlist scan-shift
.PHONY: reset-x-rtl-monitor reset-x-rtl-full reset-x-netlist-monitor reset-x-netlist-full

# reset from X, in monitor and in full mode
RESET_X = $(CHECKS_BUILD)/reset_x
RESET_X_SEED_monitor = 1
RESET_X_SEED_full = 2
RESET_X_RATE_monitor = 0
RESET_X_RATE_full = 1

reset_x_run = sh tests/reset_x/run.sh $(RESET_X)/$(1)_$(2).log $(check_sim) $(3) -f $(RESET_X)/$(1).f \
    --top tb --seed $(RESET_X_SEED_$(2)) +rate_sel=$(RESET_X_RATE_$(2))

reset-x: reset-x-rtl reset-x-netlist
reset-x-rtl: reset-x-rtl-monitor reset-x-rtl-full
reset-x-netlist: reset-x-netlist-monitor reset-x-netlist-full

reset-x-rtl-monitor reset-x-rtl-full:
	@mkdir -p $(RESET_X)
	@printf '%s\n' tests/reset_x/tb_reset_x.sv $(CHECK_RTL) $(CHECK_LIBS) > $(RESET_X)/rtl.f
	$(call reset_x_run,rtl,$(subst reset-x-rtl-,,$@),)

reset-x-netlist-monitor reset-x-netlist-full:
	@test -f $(CHECK_SYNTH_NETLIST) || { echo "reset X check: no synthesized netlist $(CHECK_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_X)
	@printf '%s\n' tests/reset_x/tb_reset_x.sv $(CHECK_SYNTH_NETLIST) $(CHECK_LIBS) > $(RESET_X)/netlist.f
	$(call reset_x_run,netlist,$(subst reset-x-netlist-,,$@),-nospecify)

# scan shift through every chain of the latest stitched layout, with every register held to
# its position in the layout that the stitch wrote, since the chain report names only the last
SCAN_SHIFT = $(CHECKS_BUILD)/scan_shift
SCAN_DEF ?= $(lastword $(sort $(wildcard $(CHECK_PNR)/results/[5-9]_*.def)))
SCAN_REPORT ?= $(CHECK_PNR)/reports/scan_chains.rpt
SCAN_ORDER_DEF ?= $(CHECK_PNR)/results/5_scan_stitch.def
SCAN_SEED ?= 1

scan-shift:
	@test -n "$(SCAN_DEF)" || { echo "scan shift check: no stitched layout in $(CHECK_PNR)/results"; exit 1; }
	@mkdir -p $(SCAN_SHIFT)
	@echo "scan shift check: layout $(SCAN_DEF)"
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_SHIFT)/tiree_gwi_scan.v openroad -no_init -no_splash -exit \
	    tests/scan_shift/write_netlist.tcl > $(SCAN_SHIFT)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(SCAN_SHIFT)/write_netlist.log; exit 1; }
	@echo "scan shift check: chain order from $(SCAN_ORDER_DEF)"
	SCAN_ORDER_DEF=$(SCAN_ORDER_DEF) SCAN_ORDER=$(SCAN_SHIFT)/chain_order.txt openroad -no_init -no_splash -exit \
	    tests/scan_shift/chain_order.tcl > $(SCAN_SHIFT)/chain_order.log 2>&1 \
	    || { tail -n 20 $(SCAN_SHIFT)/chain_order.log; exit 1; }
	@printf '%s\n' tests/scan_shift/tb_scan_shift.sv $(SCAN_SHIFT)/scan_registers.sv $(SCAN_SHIFT)/tiree_gwi_scan.v \
	    $(CHECK_LIBS) > $(SCAN_SHIFT)/scan.f
	python3 tests/scan_shift/run.py $(SCAN_REPORT) $(SCAN_SHIFT)/chain_order.txt $(SCAN_SHIFT)/tiree_gwi_scan.v \
	    $(SCAN_SHIFT)/scan_registers.sv $(SCAN_SHIFT)/scan_shift.log \
	    $(check_sim) -nospecify -f $(SCAN_SHIFT)/scan.f --top tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED)
