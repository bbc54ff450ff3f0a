# signals on M2 to M5 under the M6 grid; the tree on the two upper signal layers
set clock_routing_layers {M4 M5}
set clock_wide_layers {M4 M5}

# global route capacity left for the router's detours; M2 carries the cells' pins and the rails' vias
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25}

set route_iterations 64

# setup repair on the global route keeps a margin for what detailed routing adds: the routed partition
# of run record 11 read -38.5 ps at SS at the frame-buffer write data, where the flow's last estimate
# had read +5.0 ps on the global route: 43.5 ps lost between the two
set setup_margin_ps 50

