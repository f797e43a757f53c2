# ==============================================================================
# bist.sdc : memory BIST mode
# ==============================================================================

source constraints/func.sdc

# During BIST the controller drives every macro through its A_BIST_* pins.
set_case_analysis 1 [get_pins -of_objects \
  [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] \
  -filter "lib_pin_name == A_BIST_EN"]
