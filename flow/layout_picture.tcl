set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and the taps are left out, because at this scale they cover the placement.
# Cells are drawn only in the detailed view.
save_image -resolution 2.8 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option [list "Misc/Detailed view" true] \
    $::env(PNR_DIR)/layout.png
