# the kit needs no taps; rows stop a halo short of every SRAM
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
