# Release 1.3 (level tiree_gwi_100): the release 1.2 copy with the grade's own RTL patches.
# Neither the base files nor the patches of eco/ change; every patch applies in order to a
# fresh copy of the release 1.2 source under build/.

G100_DIR = $(BUILD)/grade100
G100_SRC = $(G100_DIR)/src
G100_PATCHES = $(addprefix grade100/,fft.patch warp.patch das.patch fiforst.patch)
G100_DESIGN = designs/tiree_gwi_100.json
G100_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(G100_DESIGN)'))['files']))" 2>/dev/null)
HASH_g100_src = $(G100_PATCHES) $(G100_DESIGN) grade100/copy.mk

.PHONY: g100-src

g100-src: $(G100_SRC)/copied

$(G100_SRC)/copied: $(BUILD)/hash/g100_src.sha $(ECO1_SRC)/copied
	@for patch in $(G100_PATCHES); do \
		test -f $$patch || { echo "$$patch is missing"; exit 1; }; \
	done
	@rm -rf $(G100_SRC)
	@mkdir -p $(G100_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(G100_SRC)/
	@for patch in $(G100_PATCHES); do \
		patch -p1 -s -d $(G100_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "grade copy in $(G100_SRC), patches: $(notdir $(G100_PATCHES))"
	@touch $@
