# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see, and
# buffers the long nets between partitions, whose Liberty pins carry no limits
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 250}

# a fanout bound of the flow's own: placement's repair left single buffers on the mode pins' trees that
# drove 36 to 69 pins each, over the slew limit once routed (run record 16)
set_max_fanout 16 [current_design]
