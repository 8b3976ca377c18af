# Rows and taps

# Rows stop four sites short of a macro's side, since M1 and M2 rails that
# touch the macro's obstruction count as shorts. Above and below the macros
# the row grid already leaves a gap. The channels keep 14.04 um of rows.
# Narrower pieces, such as the gaps between stripes that stand back to back
# and the east column beside the banks, are dropped: a tap there would serve
# almost no cells. The limit sits a little under 14 um because the command
# does not count the channels' 14.04 um as 14. A tap every 25 um, staggered
# from row to row, keeps every cell within 30 um of one, and each row piece
# also ends in a tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 0.216 \
    -halo_width_y 0 \
    -row_min_width 13.5
