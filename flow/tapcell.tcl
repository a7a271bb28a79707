# Rows are cut around the macros and the keep-out before taps go in. A row under 14 um
# beside a macro would get no tap, so the halo stays small and the macros sit clear of
# the core edge by whole channels.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
