# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see
set repair_design_args {-slew_margin 20 -cap_margin 20}
