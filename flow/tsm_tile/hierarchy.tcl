# Multiplier lanes kept as blocks
# Smaller modules are flattened so that constants at their ports fold away.
setattr -mod -set keep_hierarchy 1 tile_lane*
