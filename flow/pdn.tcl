source $::env(FLOW_DIR)/settings.tcl
load_design 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps run on over the macros and drop onto their met4 ring sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
