# release 1.2: the functional ECO stage on the routed database of release 1.1 (stage 10_eco)

ECO1_PNR = $(ECO1_DIR)/pnr
ECO1_RESULTS = $(ECO1_PNR)/results
ECO1_REPORTS = $(ECO1_PNR)/reports
ECO1_LOGS = $(ECO1_PNR)/logs
ECO1_BASE = $(PNR_RESULTS)/10_eco.odb
ECO1_PLAN = $(ECO1_PNR)/eco1_plan.txt
ECO1_STAGE = 11_eco1
HASH_eco1_route = $(FLOW_SDC_FILES) flow/settings.tcl flow/eco1.tcl
HASH_eco1_finish = $(FLOW_SDC_FILES) flow/settings.tcl flow/finish.tcl

.PHONY: eco1 eco1-plan

# environment of a stage of the level: its own results, reports and logs
eco1_env = PNR_RESULTS=$(abspath $(ECO1_RESULTS)) PNR_REPORTS=$(abspath $(ECO1_REPORTS)) \
	ECO1_BASE=$(abspath $(ECO1_BASE)) ECO1_PLAN=$(abspath $(ECO1_PLAN))

define eco1_run
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	@start=$$(date +%s); \
	$(eco1_env) taskset -c $(PNR_CPUS) $(call backend_stage,$(2),$(ECO1_LOGS)/$(1).log) > /dev/null \
		|| { tail -n 30 $(ECO1_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s $(PNR_THREADS) threads" >> $(ECO1_LOGS)/stage_times.txt
endef

# registers added and changed, with their cones, from both synthesized netlists
eco1-plan: $(ECO1_PLAN)

$(ECO1_PLAN): $(SYNTH_NETLIST) $(ECO1_NETLIST) flow/eco1_cones.py
	@mkdir -p $(dir $@)
	python3 flow/eco1_cones.py --base $(SYNTH_NETLIST) --patched $(ECO1_NETLIST) --liberty $(SLOW_LIB) --plan $@

# the cones copied, placed, stitched and routed
$(ECO1_RESULTS)/11_1_eco1_route.odb: $(BUILD)/hash/eco1_route.sha $(ECO1_BASE) $(ECO1_PLAN) $(MACRO_VIEW_FILES)
	$(call eco1_run,11_1_eco1_route,flow/eco1.tcl)
	$(call route_messages,$(ECO1_LOGS)/11_1_eco1_route.log,$(ECO1_REPORTS)/11_1_eco1_route.summary)
	@grep -h "^eco" $(ECO1_LOGS)/11_1_eco1_route.log

# fill, netlist and parasitics
$(ECO1_RESULTS)/$(ECO1_STAGE).odb: export FINISH_FROM = 11_1_eco1_route
$(ECO1_RESULTS)/$(ECO1_STAGE).odb: export FINISH_TO = $(ECO1_STAGE)
$(ECO1_RESULTS)/$(ECO1_STAGE).odb: $(BUILD)/hash/eco1_finish.sha $(ECO1_RESULTS)/11_1_eco1_route.odb
	$(call eco1_run,$(ECO1_STAGE),flow/finish.tcl)

$(ECO1_RESULTS)/$(ECO1_STAGE).gds: $(ECO1_RESULTS)/$(ECO1_STAGE).odb flow/gds.py
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/gds.py --def $(ECO1_RESULTS)/$(ECO1_STAGE).def \
		--tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_INPUTS) --top tiree_gwi --out $@ \
		> $(ECO1_LOGS)/$(ECO1_STAGE).gds.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(ECO1_STAGE).gds.log; exit 1; }

eco1: $(ECO1_RESULTS)/$(ECO1_STAGE).gds

# sign-off of the level and its own checks, on the layout of the ECO stage
ECO1_SIGNOFF_CONFIG = signoff/tiree_gwi_eco1.toml
ECO1_CHECKS = $(BUILD_REAL)/eco1/checks

.PHONY: eco1-signoff eco1-own-checks eco1-reset-x eco1-rate-switch eco1-scan-shift eco1-clock-report eco1-power-ratio

eco1-signoff: eco1
	signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/eco1_final; \
	status=$$?; $(MAKE) --no-print-directory eco1-views || status=1; \
	$(MAKE) --no-print-directory -k eco1-own-checks || status=1; exit $$status

eco1-own-checks: eco1-reset-x eco1-rate-switch eco1-scan-shift eco1-clock-report eco1-power-ratio eco1-check-layout eco1-paths

eco1-reset-x: $(ECO1_SRC)/copied $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	$(MAKE) --no-print-directory reset-x CHECK_RTL="$(ECO1_RTL)" CHECK_SYNTH_NETLIST=$(ECO1_RESULTS)/$(ECO1_STAGE).v \
		CHECKS_BUILD=$(ECO1_CHECKS)

eco1-rate-switch: $(ECO1_SRC)/copied
	$(MAKE) --no-print-directory rate-switch BENCH_RTL="$(ECO1_RTL)" SIM_BUILD=$(BUILD_REAL)/eco1/sim

eco1-scan-shift: $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	$(MAKE) --no-print-directory scan-shift CHECK_PNR=$(ECO1_PNR) SCAN_DEF=$(ECO1_RESULTS)/$(ECO1_STAGE).def \
		SCAN_ORDER_DEF=$(ECO1_RESULTS)/$(ECO1_STAGE).def CHECKS_BUILD=$(ECO1_CHECKS)

eco1-clock-report: $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	MACRO_VIEWS=$(MACRO_VIEWS) taskset -c $(PNR_CPUS) tclsh scripts/clock_report.tcl \
		$(ECO1_RESULTS)/$(ECO1_STAGE).v $(ECO1_RESULTS)/$(ECO1_STAGE) $(ECO1_REPORTS)/$(ECO1_STAGE).clocks.rpt $(CLOCK_LIMITS)

eco1-power-ratio: $(ECO1_SRC)/copied $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	$(MAKE) --no-print-directory power-ratio POWER_RESULTS=$(ECO1_RESULTS) POWER_STAGE=$(ECO1_STAGE) \
		POWER_BUILD=$(BUILD_REAL)/eco1/power POWER_LIMITS=signoff/tiree_gwi_eco1.limits.toml \
		POWER_SOURCES="$(ECO1_SRC)/tb/tiree_gwi_tb.sv tests/power/activity_dump.sv $(ECO1_RESULTS)/$(ECO1_STAGE).v \
		$(wildcard tb/models/*.v) $(POWER_CELLS)/primitives.v $(POWER_CELLS)/sky130_fd_sc_hd.v"

# floorplan, scan and placement gates of the flow, on the layout of the level
.PHONY: eco1-check-layout
eco1-check-layout: $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	python3 scripts/check_floorplan.py --def $(ECO1_RESULTS)/$(ECO1_STAGE).def --settings flow/settings.tcl \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAM_MACROS),--lef $(MACRO_VIEWS)/$(m).lef) \
		--report $(ECO1_REPORTS)/check_floorplan.rpt
	CHECK_STAGE=$(ECO1_STAGE) $(eco1_env) taskset -c $(PNR_CPUS) $(call pnr_stage,flow/check_placed.tcl,$(ECO1_LOGS)/check_placed.log) \
		> /dev/null || { tail -n 20 $(ECO1_LOGS)/check_placed.log; exit 1; }
	@grep -h "^check placed" $(ECO1_LOGS)/check_placed.log

# setup and hold of the paths that the ECO added or rewired, in every mode at every corner
.PHONY: eco1-paths
eco1-paths: $(ECO1_RESULTS)/$(ECO1_STAGE).odb
	MACRO_VIEWS=$(MACRO_VIEWS) taskset -c $(PNR_CPUS) tclsh scripts/eco1_paths.tcl $(ECO1_RESULTS)/$(ECO1_STAGE).v \
		$(ECO1_RESULTS)/$(ECO1_STAGE) $(ECO1_REPORTS)/11_0_eco1_change.rpt $(ECO1_REPORTS)/$(ECO1_STAGE).paths.rpt

# pictures of the ECO layout: the die as the flow draws it, and the added cells marked in red
.PHONY: eco1-picture
eco1-picture: $(ECO1_RESULTS)/$(ECO1_STAGE).gds
	PICTURE_DEF=$(ECO1_RESULTS)/$(ECO1_STAGE).def PNR_DIR=$(ECO1_PNR) QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) \
		openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(ECO1_LOGS)/picture.log 2>&1
	python3 flow/picture_note.py $(ECO1_PNR)/layout.png doc/layout.png \
		"Generated by make eco1-picture (flow/layout_picture.tcl) from $(ECO1_STAGE).def"
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/eco1_picture.py --gds $< --def $(ECO1_RESULTS)/$(ECO1_STAGE).def \
		--start-def $(PNR_RESULTS)/10_eco.def --whole $(ECO1_PNR)/eco1_whole.png --detail $(ECO1_PNR)/eco1_cells.png
	python3 flow/picture_note.py $(ECO1_PNR)/eco1_cells.png doc/eco1_cells.png \
		"Generated by make eco1-picture (flow/eco1_picture.py) from $(ECO1_STAGE).gds and $(ECO1_STAGE).def"

# figure tables of the integration notes from the level's build, which is the one handed off
.PHONY: eco1-integration-tables
eco1-integration-tables:
	python3 scripts/integration_tables.py --stage $(ECO1_STAGE) --def $(ECO1_RESULTS)/$(ECO1_STAGE).def \
		--views $(BUILD)/eco1/views --view-work $(BUILD)/eco1/views_work \
		--clock-report $(ECO1_REPORTS)/$(ECO1_STAGE).clocks.rpt --scan-report $(ECO1_REPORTS)/scan_chains.rpt \
		--power-report $(BUILD_REAL)/eco1/power/power_ratio.rpt --signoff-report $(BUILD)/signoff/eco1_final/report.json \
		--limits signoff/tiree_gwi_eco1.limits.toml --out $(INTEGRATION_TABLES) --command "make eco1-integration-tables"
