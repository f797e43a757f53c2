# ==============================================================================
# extract.tcl : parasitics of a routed database in a session of its own
# ==============================================================================

# Extraction rebuilds every routed wire in the database that it reads,
# without the router's minimum-area patches and with diagonal pieces at
# off-grid pins, which the router then cannot take up again (DRT-1010 on
# the SRAM input nets of run 32's first route). The post-route stage keeps
# routing after it extracts, so it extracts a copy here.
read_db $::env(EXTRACT_ODB)

# The kit's pattern rules and its cut resistances, as the sign-off run
# extracts
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
