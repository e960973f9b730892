source $::env(FLOW_DIR)/settings.tcl
load_design 5_scan_stitch

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters $tie_master -left 1 -right 1

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place
