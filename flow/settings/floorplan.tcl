# Fixed at RTL freeze. Synthesis of the frozen RTL gives 12,870 um2 of cells beside 39,740 um2 of
# macros (12 x 33.25 x 84 and 4 x 33.25 x 46.8). At 62 % and 1.4 : 1 the core is 6,387 sites
# (0.054 um) by 912 rows (0.27 um), 344.898 x 246.24 um, and with the margin below the die is
# 349.218 x 250.56 um, 87,500 um2.
set core_sites 6387
set core_rows 912
set core_margin 2.16
set site asap7sc7p5t

# The four couples fill the rows edge to edge, back to back, so the spare width all goes to
# the corridor: 344.898 - 8 x 33.25 - 4 x 12 = 30.9 um.
set channel_width 12.0
set macro_halo 2.16

# Rows narrower than this get no tap, so none are kept.
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins of the band interfaces stay within the band, clear of the macro rows by this much.
set pin_band_margin 4.0

# Read wires routed across any vertical cut of a half band. The 39 um half band offers 2,287
# horizontal tracks on M2, M4 and M6 (the reserved M6 tracks left out), and about 1,600 of them
# once global routing holds back its layer adjustments; the read wires may take half of those.
set read_wire_limit 800

# One track in four on M6 and M7 is reserved for chip-level nets.
set reserved_period 4

