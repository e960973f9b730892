# release 1.5 (level tiree_gwi_100_eco2): the patched RTL synthesized with the grade's settings,
# and the metal-only ECO stage on the grade's final layout of release 1.4

ECO2_SIGNOFF_CONFIG = signoff/tiree_gwi_100_eco2.toml
ECO2_NETLIST = $(ECO2_DIR)/synth/tiree_gwi.v
eco2_make = $(call g100_flow,$(ECO2_DIR),$(ECO2_RTL))

.PHONY: eco2-synth check-eco2

eco2-synth: $(ECO2_SRC)/copied
	$(eco2_make) synth

$(ECO2_NETLIST): $(ECO2_SRC)/copied
	$(eco2_make) synth

# the checks of every landing for the level: its copy's model tests and bench, and the early
# sign-off on its synthesized netlist; the ECO stage itself runs in make signoff
check-eco2: $(ECO2_SRC)/copied
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco2_function
	$(MAKE) --no-print-directory eco2-synth
	signoff run $(ECO2_SIGNOFF_CONFIG) --early $(ECO2_NETLIST) -j $(THREADS) --out $(BUILD)/signoff/eco2_early

# hand changes of the release 1.5 patch, each of which the runs that hold the new cases must catch
.PHONY: eco2-hand-mutants
eco2-hand-mutants: $(ECO2_SRC)/copied
	ECO2_HAND_CPUS=$(PNR_CPUS) ECO2_HAND_JOBS=4 tests/eco2/hand_mutants.sh $(ECO2_SRC) $(ECO2_DIR)/hand_mutants

# hand changes of the release 1.6 patch, caught by the runs that hold its cases
.PHONY: eco2-flush-mutants
eco2-flush-mutants: $(ECO2_SRC)/copied
	ECO2_HAND_CPUS=$(PNR_CPUS) ECO2_HAND_JOBS=4 tests/eco2/flush_mutants.sh $(ECO2_SRC) $(ECO2_DIR)/flush_mutants

# the internal checks beside the bench on the level's copy, for the cases of release 1.6 and the
# reset runs, in full mode at the level's clk_hi period
ECO2_INTERNAL_RUNS = flush_write flush_load flush_lost reset_acq reset_sweep reset_backlog reset_core

.PHONY: eco2-internal
eco2-internal: $(ECO2_SRC)/copied
	$(MAKE) --no-print-directory -j 4 $(addprefix internal-sim-,$(ECO2_INTERNAL_RUNS)) BENCH_RTL="$(ECO2_RTL)" \
		BENCH_TB=$(ECO2_SRC)/tb/tiree_gwi_tb.sv INTERNAL_TB=$(ECO2_SRC)/tb/tiree_gwi_internal_tb.sv \
		BENCH_ARGS=+cases=$(ECO2_SRC)/tests/cases/ SIM_BUILD=$(BUILD_REAL)/eco2/internal CLK_HI_PERIOD=10.0

# The metal-only ECO stage on the grade's final layout of release 1.4. It stops unless that
# layout's DEF and GDS hash to the values recorded for release 1.4.
ECO2_PNR = $(ECO2_DIR)/pnr
ECO2_RESULTS = $(ECO2_PNR)/results
ECO2_REPORTS = $(ECO2_PNR)/reports
ECO2_LOGS = $(ECO2_PNR)/logs
ECO2_STAGE = 11_eco2
ECO2_PLAN = $(ECO2_WORK)/plan.json
HASH_eco2_route = flow/eco2/route_eco.tcl flow/eco2/splice_def.py flow/eco2/def_text.py flow/eco2/plan_tcl.py \
	flow/eco2/wire_tcl.py flow/eco2/finish_eco.tcl flow/eco2/compare_def.py flow/eco2/start.sha256

eco2_env = ECO_DIR=$(abspath $(ECO2_RESULTS)) ECO_STAGE=$(ECO2_STAGE) ECO_THREADS=$(PNR_THREADS) \
	MACRO_VIEWS=$(abspath $(G100_PNR)/views) ECO_START_DEF=$(abspath $(ECO2_START).def) \
	ECO_START_ODB=$(abspath $(ECO2_START).odb) ECO_PLAN_TCL=$(abspath $(ECO2_RESULTS)/plan.tcl)

.PHONY: eco2 eco2-start

eco2-start:
	python3 flow/eco2/start_hash.py --def $(ECO2_START).def --gds $(ECO2_START).gds --expect flow/eco2/start.sha256

# the patch of the start, against the synthesized netlist of the patched RTL
$(ECO2_PLAN): $(ECO2_START).v $(ECO2_NETLIST) flow/eco2/derive_patch.py flow/eco2/bound_pins.tcl tools/eco2_map.tcl
	@mkdir -p $(ECO2_WORK)
	$(MAKE) --no-print-directory eco2-start
	ECO_START_ODB=$(ECO2_START).odb ECO_BOUND=$(ECO2_WORK)/bound_pins.txt taskset -c $(PNR_CPUS) \
		$(call pnr_stage,flow/eco2/bound_pins.tcl,$(ECO2_WORK)/bound_pins.log) > /dev/null \
		|| { tail -n 20 $(ECO2_WORK)/bound_pins.log; exit 1; }
	@grep -h "^bound pins" $(ECO2_WORK)/bound_pins.log
	$(MAKE) --no-print-directory eco2-derive ECO2_CPUS=$(PNR_CPUS) > $(ECO2_WORK)/derive.log 2>&1 || { tail -n 30 $(ECO2_WORK)/derive.log; exit 1; }
	@grep -h "^verify\|^plan:\|^stage . takes" $(ECO2_WORK)/derive.log

# rewiring in a scratch session, the splice into the start's DEF, the database, netlist and
# parasitics of the result, and the comparison of its DEF with the start's
$(ECO2_RESULTS)/$(ECO2_STAGE).def: $(BUILD)/hash/eco2_route.sha $(ECO2_PLAN)
	$(MAKE) --no-print-directory eco2-start
	@rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	python3 flow/eco2/plan_tcl.py --plan $(ECO2_PLAN) --out $(ECO2_RESULTS)/plan.tcl
	$(eco2_env) taskset -c $(PNR_CPUS) $(call pnr_stage,flow/eco2/route_eco.tcl,$(ECO2_LOGS)/11_1_eco2_route.log) \
		> /dev/null || { tail -n 30 $(ECO2_LOGS)/11_1_eco2_route.log; exit 1; }
	@grep -h "^route eco" $(ECO2_LOGS)/11_1_eco2_route.log
	python3 flow/eco2/splice_def.py --start $(ECO2_START).def --plan $(ECO2_PLAN) --landings $(ECO2_RESULTS)/landings.txt \
		--routed $(ECO2_RESULTS)/scratch_routed.def --out $(ECO2_RESULTS)/$(ECO2_STAGE).spliced.def
	python3 flow/eco2/wire_tcl.py --def $(ECO2_RESULTS)/$(ECO2_STAGE).spliced.def \
		--touched $(ECO2_RESULTS)/touched_nets.txt --out $(ECO2_RESULTS)/touched_wires.tcl
	$(eco2_env) taskset -c $(PNR_CPUS) $(call pnr_stage,flow/eco2/finish_eco.tcl,$(ECO2_LOGS)/$(ECO2_STAGE).log) \
		> /dev/null || { tail -n 30 $(ECO2_LOGS)/$(ECO2_STAGE).log; exit 1; }
	@grep -h "^finish eco" $(ECO2_LOGS)/$(ECO2_STAGE).log
	mv $(ECO2_RESULTS)/$(ECO2_STAGE).written.def $@
	python3 flow/eco2/compare_def.py --start $(ECO2_START).def --result $@ --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
		--touched $(ECO2_RESULTS)/touched_nets.txt | tee $(ECO2_REPORTS)/$(ECO2_STAGE).compare.rpt

$(ECO2_RESULTS)/$(ECO2_STAGE).gds: $(ECO2_RESULTS)/$(ECO2_STAGE).def flow/gds.py
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach m,$(SRAM_MACROS),$(G100_PNR)/views/$(m).lef) --gds $(GDS_INPUTS) --top tiree_gwi --out $@ \
		> $(ECO2_LOGS)/$(ECO2_STAGE).gds.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/$(ECO2_STAGE).gds.log; exit 1; }

eco2: $(ECO2_RESULTS)/$(ECO2_STAGE).gds

# sign-off of the level and its own checks, on the layout of the ECO stage
ECO2_CHECKS = $(BUILD_REAL)/eco2/checks

.PHONY: eco2-signoff eco2-views eco2-own-checks eco2-reset-x eco2-rate-switch eco2-scan-shift eco2-clock-report \
	eco2-references eco2-power-ratio eco2-check-layout eco2-paths eco2-equivalence eco2-picture

eco2-signoff: eco2
	signoff run $(ECO2_SIGNOFF_CONFIG) -D stage=$(ECO2_STAGE) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/eco2_final; \
	status=$$?; $(MAKE) --no-print-directory eco2-views || status=1; \
	$(MAKE) --no-print-directory -k eco2-own-checks || status=1; exit $$status

eco2-views:
	$(g100_make) views VIEW_LEVEL=tiree_gwi_100_eco2 VIEW_STAGE=$(ECO2_STAGE) VIEW_RESULTS=$(ECO2_RESULTS) \
		VIEW_DIR=$(ECO2_DIR)/views VIEW_WORK=$(ECO2_DIR)/views_work VIEW_LOGS=$(ECO2_LOGS)

eco2-own-checks: eco2-reset-x eco2-rate-switch eco2-scan-shift eco2-clock-report eco2-power-ratio eco2-check-layout \
	eco2-paths eco2-internal

eco2-reset-x: $(ECO2_SRC)/copied
	$(MAKE) --no-print-directory reset-x CHECK_RTL="$(ECO2_RTL)" CHECK_SYNTH_NETLIST=$(ECO2_RESULTS)/$(ECO2_STAGE).v \
		CHECKS_BUILD=$(ECO2_CHECKS)

eco2-rate-switch: $(ECO2_SRC)/copied
	$(MAKE) --no-print-directory rate-switch BENCH_RTL="$(ECO2_RTL)" SIM_BUILD=$(BUILD_REAL)/eco2/sim \
		CLK_HI_PERIOD=10.0 RATE_ARGS=+sweep_hi_phase

# the chains are those of the grade, so their report and order are read from the grade's stitched layout
eco2-scan-shift:
	$(MAKE) --no-print-directory scan-shift CHECK_PNR=$(ECO2_PNR) SCAN_DEF=$(ECO2_RESULTS)/$(ECO2_STAGE).def \
		SCAN_ORDER_DEF=$(G100_RESULTS)/5_scan_stitch.def SCAN_REPORT=$(G100_REPORTS)/scan_chains.rpt CHECKS_BUILD=$(ECO2_CHECKS)

# The clock report of the ECO layout must equal release 1.4's in every figure, the mean clk_acq
# arrival against release 1.2's included.
# Its references, release 1.2's layout and release 1.4's report, are built as make signoff builds
# them when the level is signed off alone.
eco2-references:
	$(MAKE) --no-print-directory gds
	test -f $(ECO_PARASITICS)/ss_100C_1v60.spef -a -f $(ECO_PARASITICS)/ff_n40C_1v95.spef || \
		signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/tiree_gwi
	$(MAKE) --no-print-directory eco1
	test -f $(G100_REPORTS)/$(G100_STAGE).clocks.rpt || $(MAKE) --no-print-directory g100-clock-report

eco2-clock-report: eco2-references
	CONSTRAINTS_DIR=constraints/grade100 CLOCK_ACQ_REFERENCE="$(ECO1_RESULTS)/$(ECO1_STAGE).v $(ECO1_RESULTS)/$(ECO1_STAGE)" \
		MACRO_VIEWS=$(G100_PNR)/views taskset -c $(PNR_CPUS) tclsh scripts/clock_report.tcl \
		$(ECO2_RESULTS)/$(ECO2_STAGE).v $(ECO2_RESULTS)/$(ECO2_STAGE) $(ECO2_REPORTS)/$(ECO2_STAGE).clocks.rpt $(CLOCK_LIMITS)
	python3 scripts/compare_clock_reports.py $(G100_REPORTS)/$(G100_STAGE).clocks.rpt $(ECO2_REPORTS)/$(ECO2_STAGE).clocks.rpt

eco2-power-ratio: $(ECO2_SRC)/copied
	$(MAKE) --no-print-directory power-ratio POWER_RESULTS=$(ECO2_RESULTS) POWER_STAGE=$(ECO2_STAGE) \
		POWER_BUILD=$(BUILD_REAL)/eco2/power POWER_LIMITS=signoff/tiree_gwi_100_eco2.limits.toml POWER_PERIOD=10.0 \
		MACRO_VIEWS=$(G100_PNR)/views CONSTRAINTS_DIR=constraints/grade100 \
		POWER_SOURCES="$(ECO2_SRC)/tb/tiree_gwi_tb.sv tests/power/activity_dump.sv $(ECO2_RESULTS)/$(ECO2_STAGE).v \
		$(wildcard tb/models/*.v) $(POWER_CELLS)/primitives.v $(POWER_CELLS)/sky130_fd_sc_hd.v"

# floorplan, scan and placement gates, and the pool check, which lists the used spares and
# reports the reach of the free ones without failing on it
eco2-check-layout:
	python3 scripts/check_floorplan.py --def $(ECO2_RESULTS)/$(ECO2_STAGE).def --settings flow/settings.tcl \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAM_MACROS),--lef $(G100_PNR)/views/$(m).lef) \
		--report $(ECO2_REPORTS)/check_floorplan.rpt $(G100_FLOORPLAN_CHECK_FLAGS)
	CHECK_STAGE=$(ECO2_STAGE) PNR_RESULTS=$(abspath $(ECO2_RESULTS)) PNR_REPORTS=$(abspath $(ECO2_REPORTS)) \
		MACRO_VIEWS=$(abspath $(G100_PNR)/views) FLOW_DIR=$(CURDIR)/flow/grade100 FLOW_SDC=constraints/grade100/full.sdc \
		SPARE_PLAN=$(abspath $(ECO2_RESULTS))/plan.tcl taskset -c $(PNR_CPUS) \
		$(call pnr_stage,flow/check_placed.tcl,$(ECO2_LOGS)/check_placed.log) > /dev/null \
		|| { tail -n 20 $(ECO2_LOGS)/check_placed.log; exit 1; }
	@grep -h "^check \(placed\|spares\)" $(ECO2_LOGS)/check_placed.log

# setup and hold of every endpoint whose fan-in the patch changed, in every mode at every corner
eco2-paths:
	CONSTRAINTS_DIR=constraints/grade100 MACRO_VIEWS=$(G100_PNR)/views taskset -c $(PNR_CPUS) tclsh scripts/eco1_paths.tcl \
		$(ECO2_RESULTS)/$(ECO2_STAGE).v $(ECO2_RESULTS)/$(ECO2_STAGE) $(ECO2_WORK)/endpoints.txt \
		$(ECO2_REPORTS)/$(ECO2_STAGE).paths.rpt

# equivalence of the ECO netlist with the patched RTL, run on its own: on the routed netlists of
# releases 1.1 and 1.2, whose clock gates are copied, the checker found no register relation
eco2-equivalence:
	$(eco2_make) equivalence EQ_NETLIST=$(ECO2_RESULTS)/$(ECO2_STAGE).v EQ_DIR=$(ECO2_PNR)/equivalence

# the used spares and the new wiring of the ECO
eco2-picture: $(ECO2_RESULTS)/$(ECO2_STAGE).gds
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/eco2/eco2_picture.py --gds $< --def $(ECO2_RESULTS)/$(ECO2_STAGE).def \
		--plan $(ECO2_PLAN) --touched $(ECO2_RESULTS)/touched_nets.txt --out $(ECO2_PNR)/eco2_spares.png
	python3 flow/picture_note.py $(ECO2_PNR)/eco2_spares.png doc/eco2_spares.png \
		"Generated by make eco2-picture (flow/eco2/eco2_picture.py) from $(ECO2_STAGE).gds and $(ECO2_STAGE).def of tiree_gwi_100_eco2"
