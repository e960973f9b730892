FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_PARASITICS ?= $(BUILD)/signoff/tiree_gwi/parasitics
PNR_CPUS ?= 0-5
PYTHON_EXE ?= python3

export FAST_LIB ECO_PARASITICS

.PHONY: cts route finish gds eco clock_report estimate

SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_INPUTS = $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_GDS)
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MACROS),$(MACRO_VIEWS)/$(m).lef)

# stage NAME SCRIPT: runs one layout stage pinned to its cores and logs its wall time
define backend_run
	@mkdir -p $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS)
	@start=$$(date +%s); \
	taskset -c $(PNR_CPUS) $(call backend_stage,$(2),$(PNR_LOGS)/$(1).log) > /dev/null \
		|| { tail -n 30 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s $(PNR_THREADS) threads" >> $(PNR_LOGS)/stage_times.txt
endef

HASH_7_cts = $(FLOW_SDC_FILES) $(dir $(FLOW_SDC))shift.sdc $(FLOW_SETTINGS) flow/cts.tcl flow/shift_repair.tcl
HASH_8_route = $(FLOW_SDC_FILES) $(FLOW_SETTINGS) flow/route.tcl
HASH_9_final = $(FLOW_SDC_FILES) $(FLOW_SETTINGS) flow/finish.tcl
HASH_10_eco = $(FLOW_SDC_FILES) $(FLOW_SETTINGS) flow/eco.tcl flow/finish.tcl

# clock tree and repair
$(PNR_RESULTS)/7_cts.odb: $(BUILD)/hash/7_cts.sha $(PNR_RESULTS)/6_detail_place.odb
	$(call backend_run,7_cts,flow/cts.tcl)
	$(call backend_run,7_2_shift,flow/shift_repair.tcl)

# global route, antennas, detailed route
$(PNR_RESULTS)/8_2_detail_route.odb: $(BUILD)/hash/8_route.sha $(PNR_RESULTS)/7_cts.odb
	$(call backend_run,8_route,flow/route.tcl)
	$(call route_messages,$(PNR_LOGS)/8_route.log,$(PNR_REPORTS)/8_route.summary)

# fill and hand-off views
$(PNR_RESULTS)/9_final.odb: export FINISH_FROM = 8_2_detail_route
$(PNR_RESULTS)/9_final.odb: export FINISH_TO = 9_final
$(PNR_RESULTS)/9_final.odb: $(BUILD)/hash/9_final.sha $(PNR_RESULTS)/8_2_detail_route.odb
	$(call backend_run,9_final,flow/finish.tcl)

$(PNR_RESULTS)/%.gds: $(PNR_RESULTS)/%.odb flow/gds.py
	@start=$$(date +%s); \
	taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/gds.py --def $(PNR_RESULTS)/$*.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_INPUTS) --top tiree_gwi --out $@ > $(PNR_LOGS)/$*.gds.log 2>&1 \
		|| { tail -n 30 $(PNR_LOGS)/$*.gds.log; exit 1; }; \
	echo "$*.gds $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/stage_times.txt

# The ECO round starts from sign-off's parasitics of the final layout, so it runs only when
# asked for, and it reruns when they change.
$(PNR_RESULTS)/10_1_eco_route.odb: $(BUILD)/hash/10_eco.sha $(PNR_RESULTS)/9_final.odb \
		$(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef
	$(call backend_run,10_1_eco_route,flow/eco.tcl)
	$(call route_messages,$(PNR_LOGS)/10_1_eco_route.log,$(PNR_REPORTS)/10_1_eco_route.summary)

$(PNR_RESULTS)/10_eco.odb: export FINISH_FROM = 10_1_eco_route
$(PNR_RESULTS)/10_eco.odb: export FINISH_TO = 10_eco
$(PNR_RESULTS)/10_eco.odb: $(PNR_RESULTS)/10_1_eco_route.odb
	$(call backend_run,10_eco,flow/finish.tcl)

cts: $(PNR_RESULTS)/7_cts.odb
route: $(PNR_RESULTS)/8_2_detail_route.odb
finish: $(PNR_RESULTS)/9_final.odb
gds: $(PNR_RESULTS)/9_final.gds
eco: $(PNR_RESULTS)/10_eco.gds

# clock skew and insertion at every corner, in full and monitor mode
CLOCK_LIMITS ?=
CLOCK_STAGE ?= 9_final
clock_report: $(PNR_RESULTS)/$(CLOCK_STAGE).odb
	MACRO_VIEWS=$(MACRO_VIEWS) taskset -c $(PNR_CPUS) tclsh scripts/clock_report.tcl \
		$(PNR_RESULTS)/$(CLOCK_STAGE).v $(PNR_RESULTS)/$(CLOCK_STAGE) \
		$(PNR_REPORTS)/$(CLOCK_STAGE).clocks.rpt $(CLOCK_LIMITS)

# a trial global route of the clock tree stage, with parasitics for the clock and power
# reports (CLOCK_STAGE=7_estimate, POWER_STAGE=7_estimate)
$(PNR_RESULTS)/7_estimate.odb: $(PNR_RESULTS)/7_cts.odb flow/estimate.tcl
	$(call backend_run,7_estimate,flow/estimate.tcl)

estimate: $(PNR_RESULTS)/7_estimate.odb
