# Flow settings

# Floorplan
set core_utilization 0.53
set memory_halo 10.0

# Placement and routing
set place_density 0.60
set signal_layers Metal2-Metal5
set scan_chains 4
