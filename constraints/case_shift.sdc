# ==============================================================================
# case_shift.sdc : test controls held for scan shift
# ==============================================================================

# Scan muxes select the chain in this mode.
set_case_analysis 1 [get_ports scan_en]

# Clock gates are held open, so every chain flop sees every shift edge.
set_case_analysis 1 [get_ports test_mode]
