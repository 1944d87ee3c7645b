# Floorplan targets of both levels

# tile
export TILE_UTILIZATION = 0.68
export TILE_CORE_MARGIN = 1.0
export TILE_OUTLINE     = 53.622 51.300

# array and die
export TILE_CHANNEL = 8.0
# Rows of tiles stand closer, so that the south strip takes the height for the top's routed
# cells within the die's locked area
export ROW_CHANNEL  = 6.5
export CHANNEL_MAX  = 10.0
export STRIP_HEIGHT = 30.0
export DIE_EDGE     = 4.0
export DIE_ASPECT   = 1.1
export DIE_AREA_MAX = 75615

# supply landing points of the top's M8 straps on the tile's M5 straps
export LANDING_PITCH_MAX = 15.0
