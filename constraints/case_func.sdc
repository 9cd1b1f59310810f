# ==============================================================================
# case_func.sdc : test controls held for functional mode
# ==============================================================================

# Scan muxes select the functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

# Clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
