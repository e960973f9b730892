# layout stages after placement run on laypnr, which takes OpenROAD's command line and Tcl
backend_stage = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1)

# laypnr's lines on global-route overflow, router violations and antenna checks
route_messages = grep -h -e 'GRT-9010' -e 'GRT-0752' -e 'Number of violations' -e 'ANT-000[12]' \
	-e 'GRT-0015' -e 'Inserted .* jumpers' $(1) > $(2) || { echo "no route summary in $(1)"; exit 1; }
