# monitor-mode image readout of the 100 MHz grade against release 1.2, each level on its own copy
# of the RTL and of the monitor case, with clk_hi at the level's own period

include tools/readout.mk

.PHONY: g100-monitor-readout

g100-monitor-readout: $(G100_SRC)/copied $(ECO1_SRC)/copied
	$(MAKE) --no-print-directory monitor-readout READOUT_LEVEL=tiree_gwi_100 READOUT_RTL="$(G100_RTL)" \
		READOUT_CASE=$(G100_SRC)/tests/cases/monitor/ READOUT_PERIOD=10.0
	$(MAKE) --no-print-directory monitor-readout READOUT_LEVEL=tiree_gwi_eco1 READOUT_RTL="$(ECO1_RTL)" \
		READOUT_CASE=$(ECO1_SRC)/tests/cases/monitor/ READOUT_PERIOD=12.12
	@cat $(READOUT_BUILD)/tiree_gwi_100/figure.txt $(READOUT_BUILD)/tiree_gwi_eco1/figure.txt
