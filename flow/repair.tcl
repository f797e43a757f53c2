# ==============================================================================
# repair.tcl : removal of rebuffer chains left by timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Chains of rebuffer cells that timing repair strings along a side path.
# Every buffer of a chain of at least min_length is removed, by name, since
# remove_buffers with an empty or unmatched list strips every buffer.
proc ::nufenen::remove_rebuffer_chains {min_length} {
  set next [dict create]
  set heads {}
  foreach inst [[::nufenen::block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      dict set next [[$driver getInst] getName] [$inst getName]
    } else {
      lappend heads [$inst getName]
    }
  }
  set doomed {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend doomed {*}$chain
    }
  }
  if {[llength $doomed]} {
    remove_buffers {*}$doomed
  }
  utl::info FLW 907 "removed [llength $doomed] buffers in rebuffer chains of $min_length or more"
}
