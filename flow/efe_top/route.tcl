# signals on M2 to M7; the clock from M4 up, so that the trunk's wide rule has room
set clock_routing_layers {M4 M7}

# global route capacity left for the router's detours; M2 carries the cells' pins and the rails' vias
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

set route_iterations 64
