BUILD ?= build
THREADS ?= 8
export THREADS

RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all test ci cases lint synth floorplan place signoff clean
all: place

# stage inputs are tracked by content: a stage reruns when the hash of its inputs changes
$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HASH_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

include tools/tools.mk
include flow/flow.mk

test: ci

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
