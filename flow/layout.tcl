read_db $env(PSE_PICTURE_DB)

# macros and signal wiring, with the supply grid, the standard cells and the fill hidden
save_image -area [ord::get_die_area] -width 1200 -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} -display_option {"Instances/StdCells/*" false} \
    -display_option {"Instances/Physical/*" false} $env(PSE_PICTURE_PNG)
