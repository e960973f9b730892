# Release 1.5 patch derivation: the spare-type mapping and the dry run's timing session.
# ECO2_NEW is the synthesized netlist of the patched RTL and ECO2_OLD the routed netlist.

ECO2_START ?= $(G100_RESULTS)/10_eco
ECO2_OLD ?= $(ECO2_START).v
ECO2_NEW ?= $(BUILD)/eco2/synth/tiree_gwi.v
ECO2_WORK ?= $(BUILD)/eco2/derive
ECO2_CPUS ?= 0-2
ECO2_MAP = gatesyn tools/eco2_map.tcl {source} {top} {netlist} > {netlist}.log 2>&1
KIT_LEF = $(KIT_LIBS)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

.PHONY: eco2-derive eco2-verify-plan eco2-dry-run

eco2-derive:
	taskset -c $(ECO2_CPUS) python3 flow/eco2/derive_patch.py --old $(ECO2_OLD) --new $(ECO2_NEW) \
		--def $(ECO2_START).def --lef $(KIT_LEF) --liberty $(CELL_LIB) --macro-liberty $(MEMORY_LIBS) \
		--map-command '$(ECO2_MAP)' --bound-pins $(ECO2_WORK)/bound_pins.txt --work $(ECO2_WORK)

eco2-verify-plan:
	taskset -c $(ECO2_CPUS) python3 flow/eco2/derive_patch.py --old $(ECO2_OLD) --new $(ECO2_NEW) \
		--liberty $(CELL_LIB) --macro-liberty $(MEMORY_LIBS) --work $(ECO2_WORK) \
		--verify-plan $(or $(ECO2_PLAN),$(ECO2_WORK)/plan.json)

ECO2_MODE ?= full

eco2-dry-run:
	ECO2_MODE=$(ECO2_MODE) ECO2_PLAN=$(or $(ECO2_PLAN),$(ECO2_WORK)/plan.json) ECO2_TOUCHED=$(ECO2_WORK)/touched.json \
		ECO2_NETLIST=$(ECO2_OLD) ECO2_SPEF=$(ECO2_START).ss_100C_1v60.spef ECO2_WORK=$(ECO2_WORK) \
		MACRO_VIEWS=$(G100_PNR)/views taskset -c $(ECO2_CPUS) \
		sta -no_init -no_splash -exit flow/eco2/dry_run.tcl 2>&1 | tee $(ECO2_WORK)/dry_$(ECO2_MODE).log
