# release 1.5 (level tiree_gwi_100_eco2): the patched RTL synthesized with the grade's settings,
# and the metal-only ECO stage on the grade's final layout of release 1.4

ECO2_SIGNOFF_CONFIG = signoff/tiree_gwi_100_eco2.toml
ECO2_NETLIST = $(ECO2_DIR)/synth/tiree_gwi.v
eco2_make = $(call g100_flow,$(ECO2_DIR),$(ECO2_RTL))

.PHONY: eco2-synth check-eco2

eco2-synth: $(ECO2_SRC)/copied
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
