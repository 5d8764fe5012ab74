# Tile timing views against flat timing
