# THRESHOLD-VOLTAGE SWAP
# A path takes RVT cells only if it keeps this much setup slack at SS once every candidate cell
# on it has moved. It covers what the tree's skew and the routed wires take later (release 1.2:
# -36.7 ps at placement with ideal clocks, +37.4 ps at sign-off after repair).
set vt_margin 40

# Paths with more slack than this are not read one by one; the timing after the swap judges them.
set vt_screen 450

# Slew and load stay this share of their limits or less after the swap. Where an RVT driver
# leaves its slew above the lower share, it goes back to LVT rather than take a buffer from the
# repair that follows.
set vt_limit_share 0.9
set vt_revert_share 0.8
set vt_slew_limit 320

# Slew that the timer merges at a cell from its other inputs moves a path by a few tenths of a
# picosecond without any swapped cell on it.
set vt_tolerance 1.0

# Rounds of timing after the swap, each putting the cells of the paths that it finds short back
# on LVT.
set vt_rounds 30

# Cells that stay LVT whatever their paths: clock gates, ties and the physical cells. Clock
# network cells, the repeaters of the case-analysis trees and the spare modules are found in the
# design (dont_touch or on a clock net).
set vt_fixed_masters {ICG* TIE* FILLER* TAPCELL* DECAP*}
