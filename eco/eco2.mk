# Releases 1.5 and 1.6 (level tiree_gwi_100_eco2): the grade's copy with the patches of both.
# Neither the grade's copy nor its patches change; every patch applies in order to a fresh copy
# of the grade's source under build/, and a patch that is missing or does not apply stops it.

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(addprefix eco/,eco2_model.patch eco2_rtl.patch eco2_cases.patch eco2_flush_rtl.patch eco2_flush_bench.patch eco2_flush_cases.patch)
ECO2_DESIGN = designs/tiree_gwi_100_eco2.json
ECO2_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))" 2>/dev/null)
HASH_eco2_src = $(ECO2_PATCHES) $(ECO2_DESIGN) eco/eco2.mk

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/copied

$(ECO2_SRC)/copied: $(BUILD)/hash/eco2_src.sha $(G100_SRC)/copied
	@for patch in $(ECO2_PATCHES); do \
		test -f $$patch || { echo "$$patch is missing"; exit 1; }; \
	done
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(G100_SRC)/rtl $(G100_SRC)/model $(G100_SRC)/tb $(G100_SRC)/tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for case in $(ECO2_SRC)/tests/cases/*/; do \
		python3 $(ECO2_SRC)/model/gen_case.py $$case/scenario.json $$case > /dev/null || exit 1; \
	done
	@for case in $(G100_SRC)/tests/cases/*/; do \
		name=$$(basename $$case); \
		for file in in.hex marks.hex out.hex; do \
			cmp -s $$case/$$file $(ECO2_SRC)/tests/cases/$$name/$$file || echo "$$name/$$file"; \
		done; \
	done > $(ECO2_SRC)/changed_cases.txt
	@if [ -s $(ECO2_SRC)/changed_cases.txt ]; then \
		echo "cases of the grade whose expected output changes: $$(tr '\n' ' ' < $(ECO2_SRC)/changed_cases.txt)"; exit 1; \
	fi
	@echo "release 1.6 copy in $(ECO2_SRC), patches: $(notdir $(ECO2_PATCHES)); no case of the grade changes"
	@touch $@
