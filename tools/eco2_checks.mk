# release 1.5 hand mutants (tests/eco2/hand_mutants.sh): the level's bench on Verilator, built as
# tools/sim.mk builds it, from one copy of the level's source

ECO2_HAND_DESIGN ?= designs/tiree_gwi_100_eco2.json
ECO2_HAND_COPY ?= build/eco2/src
ECO2_HAND_OUT ?= build/eco2/hand_mutants/unchanged
ECO2_HAND_THREADS ?= 2
ECO2_HAND_CPUS ?=
ECO2_HAND_TIMEOUT ?= 900
ECO2_HAND_NAME ?= run
ECO2_HAND_ARGS ?=

hand_pin = $(if $(ECO2_HAND_CPUS),taskset -c $(ECO2_HAND_CPUS))
hand_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# the level's RTL in the design's order, taken from the copy
hand_rtl = $(shell python3 -c "import json, sys; \
	print(' '.join(f.replace('build/eco2/src/', sys.argv[1] + '/') for f in json.load(open('$(ECO2_HAND_DESIGN)'))['files']))" \
	$(ECO2_HAND_COPY))
hand_period = $(shell python3 -c "import json; print(json.load(open('$(ECO2_HAND_DESIGN)'))['clocks'][0]['period_ns'])")
hand_sources = $(ECO2_HAND_COPY)/tb/tiree_gwi_tb.sv $(hand_rtl) $(wildcard $(ECO2_HAND_COPY)/tb/models/*.v) \
	$(hand_cells)/primitives.v $(hand_cells)/sky130_fd_sc_hd.v

.PHONY: eco2-hand-build eco2-hand-run

$(ECO2_HAND_OUT)/simv: $(hand_sources)
	@mkdir -p $(ECO2_HAND_OUT)
	$(hand_pin) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --build-jobs $(ECO2_HAND_THREADS) -DFUNCTIONAL -DUNIT_DELAY= --top-module tiree_gwi_tb \
	    -Mdir $(ECO2_HAND_OUT)/obj -o ../simv $(hand_sources) > $(ECO2_HAND_OUT)/build.log 2>&1 \
	    || { tail -n 20 $(ECO2_HAND_OUT)/build.log; exit 1; }

eco2-hand-build: $(ECO2_HAND_OUT)/simv

# The verdict file holds PASS only when the run exits with 0, prints no BENCH FAIL or error, and
# its last line before Verilator's trailer is BENCH PASS; a time-out is a FAIL.
eco2-hand-run: $(ECO2_HAND_OUT)/simv
	@rm -f $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).verdict
	@$(hand_pin) timeout $(ECO2_HAND_TIMEOUT) $(ECO2_HAND_OUT)/simv $(ECO2_HAND_ARGS) +period_ns=$(hand_period) \
	    > $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).log 2>&1; echo $$? > $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).status
	@log=$(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).log; status=$$(cat $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).status); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' $$log; then \
	    echo PASS > $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).verdict; \
	else \
	    echo "FAIL (exit $$status): $$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' $$log)" > $(ECO2_HAND_OUT)/$(ECO2_HAND_NAME).verdict; \
	fi
