# Each multiplier lane stays a block of its own; smaller modules are
# flattened into their parents, so constants at their ports fold away.
setattr -mod -set keep_hierarchy 1 tile_lane*
