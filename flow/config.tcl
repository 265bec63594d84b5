# Flow settings

# Floorplan: each level's outline, frozen at its first floorplan, a square core sized at 53%
# utilization of its cells and memories, and the die area that the outline gives
set outline(petunia) {1788.48 1791.72 6410000.0}
set outline(petunia3) {1961.28 1961.82 7310000.0}
lassign $outline($::env(LEVEL)) core_width core_height die_area_goal
set memory_halo 10.0

# Clock trees: buffers up the trunk that each memory's clock gate and the SPI domain's scan clock
# take their clocks from
set memory_trunk_levels 6
set spi_scan_trunk_levels 10

# Placement and routing
set place_density 0.60
set signal_layers Metal2-Metal5
set scan_chains 4
