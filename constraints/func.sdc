# ==============================================================================
# func.sdc : functional mode
# ==============================================================================

source constraints/common.sdc

# Functional mode runs every domain from its own pad with scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
