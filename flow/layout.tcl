read_db $env(PSE_PICTURE_DB)

# cells, macros and signal wiring, with the supply grid hidden
save_image -area [ord::get_die_area] -width 1200 -display_option {"Nets/Power" false} \
    -display_option {"Nets/Ground" false} $env(PSE_PICTURE_PNG)
