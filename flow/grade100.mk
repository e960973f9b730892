# release 1.3 (level tiree_gwi_100): the base flow on the grade's copy, with the grade's
# constraints and settings, in a build folder of its own

G100_SDC_FILES = $(wildcard constraints/grade100/*.sdc constraints/grade100/*.tcl) constraints/environment.tcl \
	constraints/interfaces.tcl
G100_SETTINGS = flow/settings.tcl flow/grade100/settings.tcl flow/grade100/pins.txt
G100_SIGNOFF_CONFIG = signoff/tiree_gwi_100.toml
G100_PNR = $(G100_DIR)/pnr
G100_RESULTS = $(G100_PNR)/results
G100_REPORTS = $(G100_PNR)/reports
G100_LOGS = $(G100_PNR)/logs
G100_NETLIST = $(G100_DIR)/synth/tiree_gwi.v
G100_STAGE = 10_eco

# the base recipes, run on the grade's copy in its own build folder
g100_make = $(MAKE) --no-print-directory BUILD=$(G100_DIR) RTL_FILES="$(G100_RTL)" \
	FLOW_SDC=constraints/grade100/full.sdc FLOW_SDC_FILES="$(G100_SDC_FILES)" FLOW_DIR=$(CURDIR)/flow/grade100 \
	FLOW_SETTINGS="$(G100_SETTINGS)" CONSTRAINTS="$(G100_SDC_FILES)" SYNTH_SDC=constraints/grade100/full.sdc \
	SYNTH_CONSTRAINTS=constraints/grade100 CONSTRAINTS_DIR=constraints/grade100 CLK_HI_PERIOD=10.0 \
	SIGNOFF_CONFIG=$(G100_SIGNOFF_CONFIG) ECO_PARASITICS=$(BUILD)/signoff/g100/parasitics

.PHONY: g100-synth g100-place g100-gds g100-eco g100-equivalence

g100-synth: $(G100_SRC)/copied
	$(g100_make) synth

g100-place: g100-synth
	$(g100_make) place check-placed

g100-gds: g100-place
	$(g100_make) gds

g100-eco: g100-gds
	$(g100_make) eco

# equivalence of a netlist of the level with the grade's RTL (the placed one by default)
G100_EQ_STAGE ?= 6_detail_place

g100-equivalence:
	$(g100_make) equivalence EQ_NETLIST=$(G100_RESULTS)/$(G100_EQ_STAGE).v EQ_DIR=$(G100_PNR)/equivalence

# the signal pins of release 1.2, which the grade's floorplan places again
.PHONY: g100-pin-table
g100-pin-table: $(ECO1_RESULTS)/$(ECO1_STAGE).def
	python3 scripts/pin_table.py --def $< --out flow/grade100/pins.txt

# sign-off of the level: the layout to GDS, the parasitics that the ECO round starts from, the
# ECO round, the whole run on its layout, the hand-off views and the own checks
G100_CHECKS = $(BUILD_REAL)/grade100/checks

.PHONY: g100-signoff g100-views g100-own-checks g100-reset-x g100-rate-switch g100-scan-shift \
	g100-clock-report g100-power-ratio g100-check-layout

g100-signoff: g100-gds
	signoff run $(G100_SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/g100
	$(g100_make) eco
	signoff run $(G100_SIGNOFF_CONFIG) -D stage=$(G100_STAGE) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/g100_final; \
	status=$$?; $(MAKE) --no-print-directory g100-views || status=1; \
	$(MAKE) --no-print-directory -k g100-own-checks || status=1; exit $$status

g100-views:
	$(g100_make) views VIEW_LEVEL=tiree_gwi_100 VIEW_DIR=$(G100_DIR)/views VIEW_WORK=$(G100_DIR)/views_work

g100-own-checks: g100-reset-x g100-rate-switch g100-scan-shift g100-clock-report g100-power-ratio g100-warp-first-bin \
	g100-check-layout

g100-reset-x: $(G100_SRC)/copied
	$(MAKE) --no-print-directory reset-x CHECK_RTL="$(G100_RTL)" CHECK_SYNTH_NETLIST=$(G100_RESULTS)/$(G100_STAGE).v \
		CHECKS_BUILD=$(G100_CHECKS)

# the offset of clk_lo is swept over a whole clk_hi period, since 10 ns and 40 ns keep one alignment
g100-rate-switch: $(G100_SRC)/copied
	$(MAKE) --no-print-directory rate-switch BENCH_RTL="$(G100_RTL)" SIM_BUILD=$(BUILD_REAL)/grade100/sim \
		CLK_HI_PERIOD=10.0 RATE_ARGS=+sweep_hi_phase

g100-scan-shift:
	$(MAKE) --no-print-directory scan-shift CHECK_PNR=$(G100_PNR) SCAN_DEF=$(G100_RESULTS)/$(G100_STAGE).def \
		CHECKS_BUILD=$(G100_CHECKS)

# with the mean clk_acq arrival held to that of release 1.2, which the chip's tree is balanced to
g100-clock-report:
	CONSTRAINTS_DIR=constraints/grade100 CLOCK_ACQ_REFERENCE="$(ECO1_RESULTS)/$(ECO1_STAGE).v $(ECO1_RESULTS)/$(ECO1_STAGE)" \
		MACRO_VIEWS=$(G100_PNR)/views taskset -c $(PNR_CPUS) tclsh scripts/clock_report.tcl \
		$(G100_RESULTS)/$(G100_STAGE).v $(G100_RESULTS)/$(G100_STAGE) $(G100_REPORTS)/$(G100_STAGE).clocks.rpt $(CLOCK_LIMITS)

g100-power-ratio: $(G100_SRC)/copied
	$(MAKE) --no-print-directory power-ratio POWER_RESULTS=$(G100_RESULTS) POWER_STAGE=$(G100_STAGE) \
		POWER_BUILD=$(BUILD_REAL)/grade100/power POWER_LIMITS=signoff/tiree_gwi_100.limits.toml POWER_PERIOD=10.0 \
		MACRO_VIEWS=$(G100_PNR)/views CONSTRAINTS_DIR=constraints/grade100 \
		POWER_SOURCES="$(G100_SRC)/tb/tiree_gwi_tb.sv tests/power/activity_dump.sv $(G100_RESULTS)/$(G100_STAGE).v \
		$(wildcard tb/models/*.v) $(POWER_CELLS)/primitives.v $(POWER_CELLS)/sky130_fd_sc_hd.v"

# floorplan, scan and placement gates of the flow, on the final layout of the level
g100-check-layout:
	python3 scripts/check_floorplan.py --def $(G100_RESULTS)/$(G100_STAGE).def --settings flow/settings.tcl \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAM_MACROS),--lef $(G100_PNR)/views/$(m).lef) \
		--report $(G100_REPORTS)/check_floorplan_final.rpt
	CHECK_STAGE=$(G100_STAGE) PNR_RESULTS=$(abspath $(G100_RESULTS)) PNR_REPORTS=$(abspath $(G100_REPORTS)) \
		MACRO_VIEWS=$(abspath $(G100_PNR)/views) taskset -c $(PNR_CPUS) \
		$(call pnr_stage,flow/check_placed.tcl,$(G100_LOGS)/check_placed_final.log) > /dev/null \
		|| { tail -n 20 $(G100_LOGS)/check_placed_final.log; exit 1; }
	@grep -h "^check placed" $(G100_LOGS)/check_placed_final.log

# the checks of every landing for the level: lock, design and bench on its copy, the flow
# through placement with its gates, the early sign-off on the placed layout and the
# equivalence of the placed netlist with the grade's RTL
.PHONY: check-g100
check-g100: $(G100_SRC)/copied
	signoff run $(G100_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/g100_function
	$(MAKE) --no-print-directory g100-place
	signoff run $(G100_SIGNOFF_CONFIG) --early $(G100_RESULTS)/6_detail_place.def -j $(THREADS) --out $(BUILD)/signoff/g100_early
	$(MAKE) --no-print-directory g100-equivalence

# the layout picture of the grade, drawn by OpenROAD from the final DEF
.PHONY: g100-picture
g100-picture: $(G100_RESULTS)/$(G100_STAGE).gds
	PICTURE_DEF=$(G100_RESULTS)/$(G100_STAGE).def PNR_DIR=$(G100_PNR) MACRO_VIEWS=$(G100_PNR)/views \
		QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -no_splash -exit flow/layout_picture.tcl \
		> $(G100_LOGS)/picture.log 2>&1 || { tail -n 20 $(G100_LOGS)/picture.log; exit 1; }
	python3 flow/picture_note.py $(G100_PNR)/layout.png doc/layout_100.png \
		"Generated by make g100-picture (flow/layout_picture.tcl) from $(G100_STAGE).def of tiree_gwi_100"

# the case whose warp reads first the words that the forward transform writes last, on the
# grade's RTL with the release 1.2 bench
G100_CASES = $(G100_DIR)/cases

.PHONY: g100-warp-first-bin
g100-warp-first-bin: $(G100_SRC)/copied
	@mkdir -p $(G100_CASES)/warp_first_bin
	python3 $(G100_SRC)/model/gen_case.py tests/grade100/cases/warp_first_bin/scenario.json $(G100_CASES)/warp_first_bin
	$(MAKE) --no-print-directory bench-warp_first_bin SIM_BUILD=$(BUILD_REAL)/grade100/sim CLK_HI_PERIOD=10.0 \
		BENCH_SOURCES="$(G100_SRC)/tb/tiree_gwi_tb.sv $(G100_RTL) $(BENCH_LIBS)" \
		RUN_ARGS_warp_first_bin=+cases=$(G100_CASES)/
