# release 1.2: synthesis and equivalence of the patched copy, with the base's script and settings

ECO1_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))" 2>/dev/null)
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/tiree_gwi.v
HASH_eco1_synth = tools/synth.tcl tools/synth_report.tcl $(CONSTRAINTS) $(ECO1_PATCHES) $(RTL_FILES)

.PHONY: eco1-synth eco1-equivalence-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(BUILD)/hash/eco1_synth.sha $(ECO1_SRC)/copied
	@rm -rf $(ECO1_SYNTH_DIR)/stages
	@mkdir -p $(ECO1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO1_SYNTH_DIR) $(SYNTH_THREADS) $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -v SV-265 $(ECO1_SYNTH_DIR)/synth.log | tail -n 30; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(ECO1_SYNTH_DIR)/synth.log
	@for mode in $(MODES); do \
		gatesyn tools/synth_report.tcl $@ $$mode > $(ECO1_SYNTH_DIR)/report_$$mode.txt 2> $(ECO1_SYNTH_DIR)/report_$$mode.log \
			|| { tail -n 20 $(ECO1_SYNTH_DIR)/report_$$mode.log; exit 1; }; \
		grep -h "^worst setup slack" $(ECO1_SYNTH_DIR)/report_$$mode.txt | sed "s/^/$$mode: /"; \
	done

# equivalence of a netlist of the level with the patched RTL (the synthesized one by default)
ECO1_EQ_NETLIST ?= $(ECO1_NETLIST)
ECO1_EQ_DIR ?= $(ECO1_SYNTH_DIR)/eqcheck

eco1-equivalence-synth: $(ECO1_NETLIST)
	$(MAKE) --no-print-directory eqcheck RTL_FILES="$(ECO1_RTL)" EQ_NETLIST=$(ECO1_EQ_NETLIST) \
		EQ_HINTS=$(ECO1_SYNTH_DIR)/stages EQ_DIR=$(ECO1_EQ_DIR)
