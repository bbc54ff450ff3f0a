# clock nets are estimated on M5, where the tree will be routed
set_wire_rc -clock -layer M5
