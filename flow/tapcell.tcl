# Row cutting

# Cut the rows a halo around every SRAM
# A bank's two SRAMs stand one halo apart, and the short rows between them
# carry Metal1 followpins that no strap reaches, so they go too.
cut_rows -halo_width_x $::env(FLOOR_MACRO_HALO) -halo_width_y $::env(FLOOR_MACRO_HALO) -row_min_width 30
