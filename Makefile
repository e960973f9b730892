BUILD ?= build
THREADS ?= 8
export THREADS

RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all test check check-placed cases synth floorplan place signoff own-checks own-scan-shift own-clock-report own-power-ratio views clean
all: place

# stage inputs are tracked by content: a stage reruns when the hash of its inputs changes
$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HASH_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

include tools/tools.mk
include tools/backend.mk
include flow/flow.mk
include flow/backend.mk
include eco/copy.mk
include tools/eco1.mk
include flow/eco1.mk
include grade100/copy.mk
include flow/grade100.mk
include eco/eco2.mk
include tools/eco2_patch.mk
include flow/eco2.mk

SIGNOFF_CONFIG = signoff/tiree_gwi.toml
# extra options of the whole run, for example --record to write runs/signoff.csv
SIGNOFF_FLAGS ?=

# the checks of every landing: model, bench with coverage and mutants, the bench with its
# internal checks, the flow through placement with its own gates, the early sign-off on the
# placed layout and the equivalence of the placed netlist with the RTL, then the same of each
# later level as its own target lists
check:
	python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory -j 4 internal-sim
	$(MAKE) --no-print-directory place check-placed
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/6_detail_place.def -j $(THREADS) --out $(BUILD)/signoff/early
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PNR_RESULTS)/6_detail_place.v EQ_DIR=$(PNR_DIR)/equivalence
	$(MAKE) --no-print-directory check-eco1
	$(MAKE) --no-print-directory check-g100
	$(MAKE) --no-print-directory check-eco2

# the release 1.2 level: its patched copy's model tests and bench, and the early sign-off on its
# synthesized netlist
.PHONY: check-eco1
check-eco1: $(ECO1_SRC)/copied $(ECO1_NETLIST)
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco1_function
	signoff run $(ECO1_SIGNOFF_CONFIG) --early $(ECO1_NETLIST) -j $(THREADS) --out $(BUILD)/signoff/eco1_early

check-placed: $(PNR_RESULTS)/6_detail_place.odb
	taskset -c $(PNR_CPUS) $(call pnr_stage,flow/check_placed.tcl,$(PNR_LOGS)/check_placed.log) > /dev/null \
		|| { tail -n 20 $(PNR_LOGS)/check_placed.log; exit 1; }
	@grep -h "^check \(placed\|spares\)" $(PNR_LOGS)/check_placed.log

test: check

# whole sign-off: the layout to GDS, the parasitics that the ECO round starts from, the ECO
# round, the final run on its layout, and the project's own checks of what the command does
# not measure
FINAL_STAGE = 10_eco

signoff: gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/tiree_gwi
	$(MAKE) --no-print-directory eco
	signoff run $(SIGNOFF_CONFIG) -D stage=$(FINAL_STAGE) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/final; \
	status=$$?; $(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory g100-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; exit $$status

# Hand-off views of a level's final layout. Every Liberty view is made in a session of its
# own, one mode and one corner, from that mode's written SDC. eco1-views runs the same
# recipe on the ECO's layout.
VIEW_LEVEL = tiree_gwi
VIEW_STAGE = $(FINAL_STAGE)
VIEW_RESULTS = $(PNR_RESULTS)
VIEW_DIR = $(BUILD)/views
VIEW_WORK = $(BUILD)/views_work
VIEW_LOGS = $(PNR_LOGS)
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = full monitor shift
VIEW_SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# a level with constraints of its own names their folder
CONSTRAINTS_DIR ?= constraints

# mode, corner: a timing session of the routed netlist that writes the standalone SDC
view_sdc = SDC_MODE=$(1) SDC_CORNER=$(2) SDC_STAGE=$(VIEW_STAGE) SDC_NETLIST=$(VIEW_RESULTS)/$(VIEW_STAGE).v \
	SDC_SPEF=$(VIEW_RESULTS)/$(VIEW_STAGE).$(2).spef MACRO_VIEWS=$(MACRO_VIEWS) taskset -c $(PNR_CPUS) \
	sta -no_init -no_splash -exit scripts/write_sdc.tcl

.PHONY: eco1-views

# Each SDC is written from the project's own in one session and read back in a second,
# whose timing must equal the first's.
views: $(VIEW_RESULTS)/$(VIEW_STAGE).gds
	@rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(VIEW_LOGS)
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		sdc=$(VIEW_DIR)/tiree_gwi_$${mode}_$${corner}.sdc; log=$(VIEW_WORK)/sdc_$${mode}_$${corner}; \
		SDC_PROJECT=$(CONSTRAINTS_DIR)/$$mode.sdc SDC_OUT=$$sdc SDC_DUMP=$$log.project.sdc $(call view_sdc,$$mode,$$corner) \
			> $$log.write.log 2>&1 || { tail -n 20 $$log.write.log; exit 1; }; \
		SDC_READ=$$sdc SDC_DUMP=$$log.written.sdc $(call view_sdc,$$mode,$$corner) > $$log.read.log 2>&1; \
		python3 scripts/check_views.py sdc --project $$log.write.log --written $$log.read.log \
			--project-dump $$log.project.sdc --written-dump $$log.written.sdc --label $(VIEW_LEVEL)/$$mode/$$corner || exit 1; \
	done; done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(VIEW_LOGS)/views_$${mode}_$$corner.log; \
		VIEW_LEVEL=$(VIEW_LEVEL) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
			VIEW_RESULTS=$(abspath $(VIEW_RESULTS)) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_WORK=$(abspath $(VIEW_WORK)) \
			taskset -c $(PNR_CPUS) $(call pnr_stage,flow/views.tcl,$$log) > /dev/null || { tail -n 20 $$log; exit 1; }; \
	done; done
	@python3 scripts/open_lef_layer.py $(VIEW_WORK)/tiree_gwi.abstract.lef $(VIEW_DIR)/tiree_gwi.lef --layer met5
	python3 scripts/check_lef.py --lef $(VIEW_DIR)/tiree_gwi.lef --def $(VIEW_RESULTS)/$(VIEW_STAGE).def
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		python3 scripts/check_views.py liberty --liberty $(VIEW_DIR)/tiree_gwi_$${mode}_$$corner.lib \
			--lef $(VIEW_DIR)/tiree_gwi.lef --sdc $(VIEW_DIR)/tiree_gwi_$${mode}_$$corner.sdc --mode $$mode \
			--library $(VIEW_LEVEL)_$${mode}_$$corner || exit 1; \
	done; done
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) scripts/check_views.py gds --gds $(VIEW_DIR)/tiree_gwi.gds \
		--def $(VIEW_RESULTS)/$(VIEW_STAGE).def --macro-gds $(VIEW_SRAM_GDS)
	@ls $(VIEW_DIR)

eco1-views:
	$(MAKE) --no-print-directory views VIEW_LEVEL=tiree_gwi_eco1 VIEW_STAGE=11_eco1 \
		VIEW_RESULTS=$(BUILD)/eco1/pnr/results VIEW_DIR=$(BUILD)/eco1/views VIEW_WORK=$(BUILD)/eco1/views_work \
		VIEW_LOGS=$(BUILD)/eco1/pnr/logs

# figure tables of the integration notes, from the reports of the final layout
INTEGRATION_TABLES = doc/integration_figures.rst
INTEGRATION_CLOCK_REPORT ?= $(PNR_REPORTS)/$(FINAL_STAGE).clocks.rpt
INTEGRATION_POWER_REPORT ?= $(BUILD)/power/power_ratio.rpt
INTEGRATION_SIGNOFF_REPORT ?= $(BUILD)/signoff/final/report.json

.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --stage $(FINAL_STAGE) --def $(PNR_RESULTS)/$(FINAL_STAGE).def \
		--views $(VIEW_DIR) --view-work $(VIEW_WORK) --clock-report $(INTEGRATION_CLOCK_REPORT) \
		--scan-report $(PNR_REPORTS)/scan_chains.rpt --power-report $(INTEGRATION_POWER_REPORT) \
		--signoff-report $(INTEGRATION_SIGNOFF_REPORT) --limits signoff/tiree_gwi.limits.toml --out $(INTEGRATION_TABLES)

# floorplan and clock structure tables of the floorplan document, from the routed layout
FLOORPLAN_TABLES = doc/floorplan_figures.rst
FLOORPLAN_STAGE ?= $(FINAL_STAGE)
# the run of runs/ whose layout the tables describe, named in the file
FLOORPLAN_RUN ?=
FLOORPLAN_ROUTE = $(if $(filter 10_eco,$(FLOORPLAN_STAGE)),10_1_eco_drc 10_1_eco_antenna,8_2_route_drc 8_2_antenna)

.PHONY: floorplan-tables
floorplan-tables:
	taskset -c $(PNR_CPUS) python3 scripts/clock_structure.py --stage $(FLOORPLAN_STAGE) --run "$(FLOORPLAN_RUN)" \
		--def $(PNR_RESULTS)/$(FLOORPLAN_STAGE).def --placed-def $(PNR_RESULTS)/6_detail_place.def \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach m,$(SRAM_MACROS),--lef $(MACRO_VIEWS)/$(m).lef) --settings flow/settings.tcl \
		--floorplan-log $(PNR_LOGS)/1_floorplan.log --cts-log $(PNR_LOGS)/7_cts.log \
		--clock-report $(PNR_REPORTS)/$(FLOORPLAN_STAGE).clocks.rpt --reports $(PNR_REPORTS) \
		--drc-report $(PNR_REPORTS)/$(word 1,$(FLOORPLAN_ROUTE)).rpt \
		--antenna-report $(PNR_REPORTS)/$(word 2,$(FLOORPLAN_ROUTE)).rpt \
		--scan-report $(PNR_REPORTS)/scan_chains.rpt --out $(FLOORPLAN_TABLES)

own-checks: reset-x rate-switch own-scan-shift own-clock-report own-power-ratio

own-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(PNR_RESULTS)/$(FINAL_STAGE).def

own-clock-report:
	$(MAKE) --no-print-directory clock_report CLOCK_STAGE=$(FINAL_STAGE)

own-power-ratio:
	$(MAKE) --no-print-directory power-ratio POWER_STAGE=$(FINAL_STAGE)

# expected bench files, generated by the reference model
cases:
	for case in tests/cases/*/; do python3 model/gen_case.py $$case/scenario.json $$case || exit 1; done

clean:
	rm -rf $(BUILD)/*
include tests/readout/readout.mk
