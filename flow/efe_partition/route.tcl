# signals on M2 to M5 under the M6 grid; the tree on the two upper signal layers
set clock_routing_layers {M4 M5}

# global route capacity left for the router's detours; M2 carries the cells' pins and the rails' vias
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25}

set route_iterations 64
