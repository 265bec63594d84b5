# Flow settings

# Floorplan: the outline frozen with the RTL, a square core sized at 53% utilization
set core_width 1788.48
set core_height 1791.72
set memory_halo 10.0

# Placement and routing
set place_density 0.60
set signal_layers Metal2-Metal5
set scan_chains 4
