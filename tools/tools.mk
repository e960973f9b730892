# the simulator's own build folders, by their real path so that checkouts side by side stay apart
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

-include tools/pnr.mk tools/sim.mk tools/checks.mk tools/power.mk

space := $(subst ,, )
comma := ,

KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MEMORY_LIBS = $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
MEMORY_LIST = $(subst $(space),$(comma) ,$(patsubst %,'%',$(MEMORY_LIBS)))
MODES = full monitor shift
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tiree_gwi.v
SYNTH_THREADS ?= 4
HASH_synth = $(RTL_FILES) tools/synth.tcl tools/synth_report.tcl $(CONSTRAINTS)

.PHONY: eqcheck-synth eqcheck equivalence equivalence-synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/hash/synth.sha
	@rm -rf $(SYNTH_DIR)/stages
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -v SV-265 $(SYNTH_DIR)/synth.log | tail -n 30; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@for mode in $(MODES); do \
		gatesyn tools/synth_report.tcl $@ $$mode > $(SYNTH_DIR)/report_$$mode.txt 2> $(SYNTH_DIR)/report_$$mode.log \
			|| { tail -n 20 $(SYNTH_DIR)/report_$$mode.log; exit 1; }; \
		grep -h "^worst setup slack" $(SYNTH_DIR)/report_$$mode.txt | sed "s/^/$$mode: /"; \
	done

# equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below. The scan ports are taken off both
# sides, since the RTL has no chains.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_WALL_S ?= 3600
EQ_THREADS ?= 4
# further job keys of a run, as key=value words (cloned_gates=allow, unset_registers=...)
EQ_OPTIONS ?=

# tool-neutral names for the Makefile and the records
equivalence: eqcheck
equivalence-synth: eqcheck-synth

eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_DIR=$(SYNTH_DIR)/eqcheck

eqcheck:
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top tiree_gwi --lib $(CELL_LIB) $(addprefix --lib ,$(MEMORY_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/remove_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e "s|@MEMORY_LIBS@|$(MEMORY_LIST)|" \
		-e 's|@WALL_S@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	$(foreach option,$(EQ_OPTIONS),echo "$(subst =,: ,$(option))" >> $(EQ_DIR)/job.yaml;)
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.log | tail -n 1; exit $$status
