# ==============================================================================
# final_names.tcl : net names that clash with instance names and open supply
#                   pins, before the final database and netlist are written
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Each spare tie cell drives a net of its own name (spare_00_tie0 and so on).
# A Verilog netlist may not declare a wire and an instance of one name, so
# the netlist written from the final database would not read back. Such a
# net takes the suffix _net; its connections and wires stay as they are.
set renamed 0
foreach net [[::nufenen::block] getNets] {
  set name [$net getName]
  if {[[::nufenen::block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 960 "nets renamed where an instance has the same name: $renamed"

# ------------------------------------------------------------------------------
# Supply pins of late cells
# ------------------------------------------------------------------------------

# The spare cells are placed after the grid was connected, and the flow's
# global_connect leaves their supply pins open in the database, although
# their rails abut the grid's. Every open VDD or VSS pin is joined to its net.
set joined 0
foreach net_name {VDD VSS} {
  set net [[::nufenen::block] findNet $net_name]
  foreach inst [[::nufenen::block] getInsts] {
    set iterm [$inst findITerm $net_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      # Spare cells are dont_touch, which forbids any connection.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
      incr joined
    }
  }
}
utl::info FLW 961 "supply pins joined to their nets: $joined"
