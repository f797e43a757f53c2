# ==============================================================================
# timing.tcl : worst setup and hold of a final database at one corner
# ==============================================================================

# One corner per session. With the slow and the fast corner in one session,
# the generated clk_out takes the slow corner's latency at the fast corner
# too, and output hold at out_data[2] read -0.60 ns where one corner alone
# reads +3.42 ns (release 1.1's tree, placement parasitics).

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(CORNER)
set modes   {func shift bist}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's pattern rules and cut resistances, with the capacitance scaled
# for the corner as in sign-off (slow 1.12, fast 0.88)
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(OUT_PREFIX).spef
write_spef $spef

set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set source [open $spef]
set text [read $source]
close $source
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
  error "$spef: no capacitance unit of 1 PF to scale"
}
set sink [open $::env(OUT_PREFIX)_scaled.spef w]
puts -nonewline $sink $text
close $sink
read_spef -name $corner $::env(OUT_PREFIX)_scaled.spef

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

set here [pwd]
cd $project
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
cd $here
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
}
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene $mode]
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach mode $modes {
  set setup [sta::worst_slack -max -scene $mode]
  set hold  [sta::worst_slack -min -scene $mode]
  puts [format "timing %-5s %-4s setup %8.3f ns  hold %8.3f ns" $mode $corner $setup $hold]
}
sta::set_cmd_scene [sta::find_scene func]
report_checks -path_delay min -to [get_ports {out_data[*]}] -scene func -format end
report_checks -path_delay max -group_path_count 3 -scene func
