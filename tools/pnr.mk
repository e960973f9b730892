# place and route runs on laypnr, which takes OpenROAD's command line and Tcl
PNR_TOOL ?= laypnr
pnr_stage = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1)
