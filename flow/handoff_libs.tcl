# ==============================================================================
# handoff_libs.tcl : Liberty files of each sign-off corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro    RM_IHPSG13_1P_512x32_c2_bm_bist

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set corner_libs [dict create \
  slow_1p08V_125C [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib \
                        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  typ_1p20V_25C   [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib \
                        $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] \
  fast_1p32V_m40C [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib \
                        $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]

if {![dict exists $corner_libs $::env(CORNER)]} {
  error "unknown corner $::env(CORNER), expected one of [dict keys $corner_libs]"
}
set libs [dict get $corner_libs $::env(CORNER)]
