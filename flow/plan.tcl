# Strip plan shared by the tile and the top floorplans

# Outline
# The die is five times as wide as it is tall, and its height is the tile's.
# The centre width covers the row of seven 256x128 SRAMs (117 um), their pin
# channels and the mid logic.
set plan(aspect) 5.0
set plan(tile_utilization) 0.58
set plan(tile_channel) 10.044
set plan(centre_width) 190.0
set plan(tile_margin_x) 1.08
set plan(tile_margin_y) 0.54
set plan(row_height) 0.27
set plan(site_width) 0.054

# Centre: the SRAM row with its pin channels, and the bin indices in the
# feeder bands. The mid logic width is the least that the row must leave.
set plan(pin_channel) 10.0
set plan(mid_logic_width) 20.0
set plan(index_gap) 4.0

# Macro instances by role
set plan(side_a_store) u_store_a/*
set plan(side_b_store) u_store_b/*
set plan(match_table) u_bmt/*
set plan(side_a_index) u_index_a/*
set plan(side_b_index) u_index_b/*

# Tile pins on the long edge facing the centre, five M4 tracks apart
# The 450 pins then span 108 um of the 149 um edge, which spreads the buses
# that cross the tiles on M6 and leaves the channel ends free.
set plan(tile_pin_layer) M4
set plan(tile_pin_pitch) 0.24

# Supply straps
# M5 belongs to the tile and to the top's standard-cell areas. The top's M6
# straps cover the whole die and count from its lower edge, which is also
# the tile's, so the tile is fed where they cross its M5 straps.
set plan(m5_width) 0.12
set plan(m5_spacing) 0.072
set plan(m5_pitch) 5.4
set plan(m5_offset) 0.3
set plan(m6_width) 0.288
set plan(m6_spacing) 0.096
set plan(m6_pitch) 10.8
set plan(m6_offset) 2.7
set plan(m7_width) 0.544
set plan(m7_spacing) 0.128
set plan(m7_pitch) 10.8
set plan(m7_offset) 5.4

# Parent's M8 feed straps, 20 um apart for each net, VDD and VSS alternating
set plan(parent_m8_pitch) 20.0
set plan(parent_m8_offset) {VDD 5.0 VSS 15.0}
