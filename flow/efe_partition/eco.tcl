# electrical repair keeps a margin on slew and capacitance for the wire that placement doesn't see
set repair_design_args {-slew_margin 20 -cap_margin 20}

# a buffer at every switching port; buffer_ports passes over inputs under case analysis, so the mode
# pins are freed for it (scan_in[3] met a scan input directly in run record 15 and missed hold there)
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
