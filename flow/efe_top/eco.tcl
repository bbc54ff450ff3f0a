# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see, and
# buffers the long nets between partitions, whose Liberty pins carry no limits
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 250}
