# release 1.3 (level tiree_gwi_100): the base flow on the grade's copy, with the grade's
# constraints and settings, in a build folder of its own

G100_SDC_FILES = $(wildcard constraints/grade100/*.sdc constraints/grade100/*.tcl) constraints/clocks.tcl \
	constraints/environment.tcl constraints/interfaces.tcl
G100_SETTINGS = flow/settings.tcl $(wildcard flow/grade100/*.tcl) flow/grade100/pins.txt
G100_SIGNOFF_CONFIG = signoff/tiree_gwi_100.toml
G100_PNR = $(G100_DIR)/pnr
G100_RESULTS = $(G100_PNR)/results
G100_REPORTS = $(G100_PNR)/reports
G100_LOGS = $(G100_PNR)/logs
G100_NETLIST = $(G100_DIR)/synth/tiree_gwi.v
G100_STAGE = 10_eco
G100_FLOORPLAN_CHECK_FLAGS = --spare-flops 'spare_*_flop'

# the base recipes, run on a copy (build folder, RTL) with the grade's constraints and settings
g100_flow = $(MAKE) --no-print-directory BUILD=$(1) RTL_FILES="$(2)" \
	FLOW_SDC=constraints/grade100/full.sdc FLOW_SDC_FILES="$(G100_SDC_FILES)" FLOW_DIR=$(CURDIR)/flow/grade100 \
	FLOW_SETTINGS="$(G100_SETTINGS)" CONSTRAINTS="$(G100_SDC_FILES)" SYNTH_SDC=constraints/grade100/full.sdc \
	SYNTH_CONSTRAINTS=constraints/grade100 CONSTRAINTS_DIR=constraints/grade100 CLK_HI_PERIOD=10.0 \
	SIGNOFF_CONFIG=$(G100_SIGNOFF_CONFIG) ECO_PARASITICS=$(BUILD)/signoff/g100/parasitics \
	FLOORPLAN_CHECK_FLAGS="$(G100_FLOORPLAN_CHECK_FLAGS)"
g100_make = $(call g100_flow,$(G100_DIR),$(G100_RTL))

.PHONY: g100-synth g100-place g100-gds g100-eco g100-equivalence

g100-synth: $(G100_SRC)/copied
	$(g100_make) synth

g100-place: g100-synth
	$(g100_make) place check-placed

g100-gds: g100-place
	$(g100_make) gds

g100-eco: g100-gds
	$(g100_make) eco

# a trial global route of the clock tree stage with parasitics, and the clock report on it,
# with the mean clk_acq arrival against release 1.2's
.PHONY: g100-estimate g100-clock-estimate
g100-estimate: g100-place
	$(g100_make) estimate cts

g100-clock-estimate: g100-estimate
	$(MAKE) --no-print-directory g100-clock-report G100_STAGE=7_estimate

# The clk_acq structure on a second netlist: the release 1.2 copy through the grade's flow to
# the trial route, whose mean arrival must lie within 30 ps of the grade's at each corner, with
# no trim on either.
G100_PROOF_DIR = $(G100_DIR)/acq_proof
G100_PROOF_RESULTS = $(G100_PROOF_DIR)/pnr/results
acq_means = for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	ACQ_NETLIST=$(1).v ACQ_SPEF=$(1).$$corner.spef ACQ_CORNER=$$corner MACRO_VIEWS=$(G100_PNR)/views \
	taskset -c $(PNR_CPUS) sta -no_init -no_splash -exit scripts/acq_stage_delays.tcl 2>&1 | grep "^acq stages" \
	|| exit 1; done > $(2)

.PHONY: g100-acq-proof
g100-acq-proof: g100-estimate $(ECO1_SRC)/copied
	$(call g100_flow,$(G100_PROOF_DIR),$(ECO1_RTL)) synth
	$(call g100_flow,$(G100_PROOF_DIR),$(ECO1_RTL)) place check-placed estimate
	$(call acq_means,$(G100_RESULTS)/7_estimate,$(G100_REPORTS)/7_estimate.acq_means.txt)
	$(call acq_means,$(G100_PROOF_RESULTS)/7_estimate,$(G100_PROOF_DIR)/pnr/reports/7_estimate.acq_means.txt)
	python3 scripts/acq_arrival_match.py --limit 0.030 $(G100_REPORTS)/7_estimate.acq_means.txt \
		$(G100_PROOF_DIR)/pnr/reports/7_estimate.acq_means.txt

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
		--report $(G100_REPORTS)/check_floorplan_final.rpt $(G100_FLOORPLAN_CHECK_FLAGS)
	CHECK_STAGE=$(G100_STAGE) PNR_RESULTS=$(abspath $(G100_RESULTS)) PNR_REPORTS=$(abspath $(G100_REPORTS)) \
		MACRO_VIEWS=$(abspath $(G100_PNR)/views) FLOW_DIR=$(CURDIR)/flow/grade100 FLOW_SDC=constraints/grade100/full.sdc \
		taskset -c $(PNR_CPUS) $(call pnr_stage,flow/check_placed.tcl,$(G100_LOGS)/check_placed_final.log) > /dev/null \
		|| { tail -n 20 $(G100_LOGS)/check_placed_final.log; exit 1; }
	@grep -h "^check \(placed\|spares\)" $(G100_LOGS)/check_placed_final.log

# the checks of every landing for the level: lock, design and bench on its copy, the flow
# through placement with its gates (the spare pool's among them), the early sign-off on the
# placed layout, the equivalence of the placed netlist with the grade's RTL, and the clk_acq
# structure's arrival on the grade's netlist and on release 1.2's
.PHONY: check-g100
check-g100: $(G100_SRC)/copied
	signoff run $(G100_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/g100_function
	$(MAKE) --no-print-directory g100-place
	signoff run $(G100_SIGNOFF_CONFIG) --early $(G100_RESULTS)/6_detail_place.def -j $(THREADS) --out $(BUILD)/signoff/g100_early
	$(MAKE) --no-print-directory g100-equivalence
	$(MAKE) --no-print-directory g100-acq-proof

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

# the spare cell pool of the grade: a frame round each group and the bins that place them
.PHONY: g100-spares-picture
g100-spares-picture: $(G100_RESULTS)/$(G100_STAGE).gds
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/spares_picture.py --gds $< --def $(G100_RESULTS)/$(G100_STAGE).def \
		--settings flow/grade100/spare_cells.tcl --out $(G100_PNR)/spares.png
	python3 flow/picture_note.py $(G100_PNR)/spares.png doc/spares_100.png \
		"Generated by make g100-spares-picture (flow/spares_picture.py) from $(G100_STAGE).gds and $(G100_STAGE).def of tiree_gwi_100"
