# top M7 straps over the slices
# Slices stand at x positions (die origin, top coordinates) that are multiples of grid_m7_pitch, so every copy sees
# the straps at the same local x. The slice feeds its IR run only where these straps cross its M6 straps.
set grid_m7_pitch 10.8
set grid_m7_width 0.544
set grid_m7_offset(VDD) 2.7
set grid_m7_offset(VSS) 8.1

# slice M6 straps, which are its supply pins
# Each supply has a pair of straps 1.35 um apart, centred on its offset, because the current of the macro row runs
# along them to the few points where the M7 straps cross. A single strap can be no wider than 0.64 um on M6.
set grid_m6_pitch 5.4
set grid_m6_width 0.544
set grid_m6_pair 1.35
set grid_m6_offset(VDD) 1.35
set grid_m6_offset(VSS) 4.05

# slice outline
# The macro row (four facing pairs with 8 um channels, 132.32 um) sets the width. The height gives the starting
# utilization of 54% for cells after scan insertion (2,437 um2) and macros (3,933 um2).
set grid_slice_width 136.08
set grid_slice_height 90.18
