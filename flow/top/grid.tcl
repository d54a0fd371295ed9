# Top-level outline margin and met5 supply pairs, shared with the lane's pin placement
# The lanes stand on the top's core edge, this many rows above the die edge.
set core_margin_rows 6

# met5 pairs every 32 tracks across the whole strip, the first strap centred at the offset from the core edge.
# Over lanes 1 and 2 met5 is the only layer for the buses of lanes 0 and 3 and the west-end pins, and with
# a pair every 16 tracks global routing overflowed there by 7,449 (run top-grt-5).
set met5_width 3.2
set met5_spacing 3.6
set met5_pitch 108.8
set met5_offset 1.8
