# ==============================================================================
# finish.tcl : net names and pad straps before the final database
# ==============================================================================

source [file join [file dirname [info script]] final_names.tcl]
source [file join [file dirname [info script]] pad_straps.tcl]
