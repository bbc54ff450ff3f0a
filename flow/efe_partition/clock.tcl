# clock nets are estimated on M5, where the tree will be routed
set_wire_rc -clock -layer M5
# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see
set repair_design_args {-slew_margin 20 -cap_margin 20}
