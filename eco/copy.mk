# Release 1.2 (level tiree_gwi_eco1): the patched copy of the RTL, model, bench and cases.
# The base files stay as they are; every patch applies in order to a fresh copy under build/.

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(addprefix eco/,rtl.patch model.patch bench.patch cases.patch)
ECO1_DESIGN = designs/tiree_gwi_eco1.json
ECO1_COPIED = rtl model tb tests/cases tests/model
HASH_eco1_src = $(ECO1_PATCHES) $(ECO1_DESIGN) $(shell find $(ECO1_COPIED) -type f | sort)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/copied

$(ECO1_SRC)/copied: $(BUILD)/hash/eco1_src.sha
	@for patch in $(ECO1_PATCHES); do \
		test -f $$patch || { echo "$$patch is missing"; exit 1; }; \
	done
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl model tb $(ECO1_SRC)/
	@cp -r tests/cases tests/model $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@for case in $(ECO1_SRC)/tests/cases/*/; do \
		python3 $(ECO1_SRC)/model/gen_case.py $$case/scenario.json $$case > /dev/null || exit 1; \
	done
	@for case in tests/cases/*/; do \
		name=$$(basename $$case); \
		for file in in.hex marks.hex out.hex; do \
			cmp -s $$case/$$file $(ECO1_SRC)/tests/cases/$$name/$$file || echo "$$name/$$file"; \
		done; \
	done > $(ECO1_SRC)/changed_cases.txt
	@echo "patched copy in $(ECO1_SRC); base cases whose expected output changes: $$(cat $(ECO1_SRC)/changed_cases.txt | tr '\n' ' ')"
	@touch $@
