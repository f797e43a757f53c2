# ==============================================================================
# check_pad_antenna.tcl : antenna ratios of the nets into the output pads
# ==============================================================================

# Run by openroad with ODB (a routed database) and PDK_ROOT set. DAMAGE may
# name a script that is sourced on the database before the checks, to show
# that they fail.
#
# The kit's I/O LEF gives the pad input no ANTENNAGATEAREA, so sign-off skips
# these nets. The gate area is summed here from the pad's CDL netlist, over
# the transistors whose gate is on the input. The rules are the ANTENNA
# statements of the kit's technology LEF, not the antenna DRC deck, which
# decides whether a net has a diode from the whole stack at once.
#
# For layer L only the shapes on L and below exist. The part of the net that
# holds the pad pin then charges the pad's gates: its area on L over the gate
# area is the partial ratio of L, and the partial ratios of the metal layers
# up to L add up to the cumulative one. Where that part also holds a driver
# output or a diode, the rule's diffusion curve gives the limit. Pin shapes
# count as metal, and only the pad's own gates are counted.

set pad_master sg13g2_IOPadOut16mA
set pad_count  6

set failures 0
set checks   0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-16s %s" $name $detail]
  }
}

proc info_line {name detail} {
  puts [format "INFO  %-16s %s" $name $detail]
}

proc stop {detail} {
  puts [format "FAIL  %-16s %s" setup $detail]
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach variable {ODB PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_cdl   $kit/sg13g2_io/cdl/sg13g2_io.cdl
foreach path [list $::env(ODB) $tech_lef $cell_lef $pad_cdl] {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LEF text as tokens, comments dropped and brackets apart
proc lef_tokens {path} {
  set text [read_text $path]
  regsub -all -line {#.*$} $text {} text
  regsub -all {[();]} $text { & } text
  return [regexp -all -inline {\S+} $text]
}

# ------------------------------------------------------------------------------
# Rules of the technology LEF
# ------------------------------------------------------------------------------

# Per layer: ratio, cumulative ratio and their diffusion curves as lists of
# (diffusion area, ratio) points. A plain number becomes a one-point curve.
proc read_rules {path} {
  set tokens [lef_tokens $path]
  set rules [dict create]
  set count [llength $tokens]
  for {set i 0} {$i < $count - 2} {incr i} {
    if {[lindex $tokens $i] ne "LAYER" || [lindex $tokens [expr {$i + 2}]] ne "TYPE"} {
      continue
    }
    set layer [lindex $tokens [expr {$i + 1}]]
    set statement {}
    for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
      set token [lindex $tokens $j]
      if {$token eq "END" && [lindex $tokens [expr {$j + 1}]] eq $layer} {
        break
      }
      if {$token ne ";"} {
        lappend statement $token
        continue
      }
      set keyword [lindex $statement 0]
      set values  [lrange $statement 1 end]
      set statement {}
      switch -glob -- $keyword {
        ANTENNAMODEL {
          if {$values ne "OXIDE1"} {
            return -code error "$layer: antenna model $values is not modelled"
          }
        }
        ANTENNAAREARATIO - ANTENNACUMAREARATIO {
          dict set rules $layer $keyword [list [list 0 [lindex $values 0]]]
        }
        ANTENNADIFFAREARATIO - ANTENNACUMDIFFAREARATIO {
          if {[lindex $values 0] eq "PWL"} {
            set numbers [lsearch -all -inline -not -regexp [lrange $values 1 end] {^[()]$}]
            set points {}
            foreach {area ratio} $numbers {
              lappend points [list $area $ratio]
            }
          } else {
            set points [list [list 0 [lindex $values 0]]]
          }
          dict set rules $layer $keyword $points
        }
        ANTENNA* {
          return -code error "$layer: $keyword is not modelled"
        }
      }
    }
    set i $j
  }
  return $rules
}

# Piecewise linear, held flat beyond the end points
proc curve {points area} {
  lassign [lindex $points 0] last_area last_ratio
  if {$area <= $last_area} {
    return $last_ratio
  }
  foreach point [lrange $points 1 end] {
    lassign $point next_area next_ratio
    if {$area <= $next_area} {
      return [expr {$last_ratio + ($next_ratio - $last_ratio) * ($area - $last_area) / ($next_area - $last_area)}]
    }
    set last_area  $next_area
    set last_ratio $next_ratio
  }
  return $last_ratio
}

if {[catch {read_rules $tech_lef} rules]} {
  stop "$tech_lef: $rules"
}
if {[dict size $rules] == 0} {
  stop "$tech_lef gives no antenna ratio"
}

# ------------------------------------------------------------------------------
# Diffusion areas of the standard cells
# ------------------------------------------------------------------------------

proc read_diffusion {path} {
  set tokens [lef_tokens $path]
  set diffusion [dict create]
  set macro ""
  set pin ""
  set count [llength $tokens]
  for {set i 0} {$i < $count - 1} {incr i} {
    set token [lindex $tokens $i]
    set next  [lindex $tokens [expr {$i + 1}]]
    if {$token eq "MACRO"} {
      set macro $next
    } elseif {$token eq "PIN"} {
      set pin $next
    } elseif {$token eq "ANTENNADIFFAREA"} {
      set key $macro/$pin
      if {![dict exists $diffusion $key] || [dict get $diffusion $key] < $next} {
        dict set diffusion $key $next
      }
    }
  }
  return $diffusion
}

set diffusion [read_diffusion $cell_lef]
if {[dict size $diffusion] == 0} {
  stop "$cell_lef gives no ANTENNADIFFAREA"
}

# ------------------------------------------------------------------------------
# Gate area of the pad input
# ------------------------------------------------------------------------------

proc spice_number {text} {
  set scale {f 1e-15 p 1e-12 n 1e-9 u 1e-6 m 1e-3 k 1e3 meg 1e6 g 1e9}
  if {![regexp -nocase {^([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)(meg|[fpnumkg])?} $text -> mantissa unit]} {
    return -code error "value $text"
  }
  if {$unit eq ""} {
    return $mantissa
  }
  return [expr {$mantissa * [dict get $scale [string tolower $unit]]}]
}

# Subcircuits as ports and element lines, continuation lines joined
proc read_cdl {path} {
  regsub -all {\n\+} [read_text $path] { } text
  set cells [dict create]
  set cell ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "*"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set keyword [string toupper [lindex $words 0]]
    if {$keyword eq ".SUBCKT"} {
      set cell [lindex $words 1]
      dict set cells $cell ports [lrange $words 2 end]
      dict set cells $cell elements {}
    } elseif {$keyword eq ".ENDS"} {
      set cell ""
    } elseif {$cell ne ""} {
      dict with cells $cell {
        lappend elements $words
      }
    }
  }
  return $cells
}

# Sum of W * L over the transistors whose gate is on the port, through the
# hierarchy. Anything else on the port (a source or drain, a diode, a
# resistor, an unknown cell) is listed, since the sum would not hold then.
proc gate_area {cells cell port} {
  set area 0.0
  set transistors 0
  set others {}
  foreach words [dict get $cells $cell elements] {
    set name [lindex $words 0]
    set nets {}
    set parameters [dict create]
    foreach word [lrange $words 1 end] {
      if {[regexp {^([^=]+)=(.*)$} $word -> key value]} {
        dict set parameters [string tolower $key] $value
      } else {
        lappend nets $word
      }
    }
    switch -- [string toupper [string index $name 0]] {
      M {
        lassign $nets drain gate source bulk
        if {$gate eq $port} {
          set multiplier [expr {[dict exists $parameters m] ? [spice_number [dict get $parameters m]] : 1}]
          set width  [expr {[spice_number [dict get $parameters w]] * 1e6}]
          set length [expr {[spice_number [dict get $parameters l]] * 1e6}]
          set area [expr {$area + $multiplier * $width * $length}]
          incr transistors $multiplier
        }
        if {$port in [list $drain $source $bulk]} {
          lappend others "$cell/$name"
        }
      }
      X {
        set slash [lsearch -exact $nets /]
        if {$slash >= 0} {
          set subcell [lindex $nets [expr {$slash + 1}]]
          set nets [lrange $nets 0 [expr {$slash - 1}]]
        } else {
          set subcell [lindex $nets end]
          set nets [lrange $nets 0 end-1]
        }
        set positions [lsearch -all -exact $nets $port]
        if {[llength $positions] == 0} {
          continue
        }
        if {![dict exists $cells $subcell]} {
          lappend others "$cell/$name ($subcell)"
          continue
        }
        foreach position $positions {
          set subport [lindex [dict get $cells $subcell ports] $position]
          lassign [gate_area $cells $subcell $subport] sub_area sub_transistors sub_others
          set area [expr {$area + $sub_area}]
          incr transistors $sub_transistors
          lappend others {*}$sub_others
        }
      }
      default {
        if {$port in $nets} {
          lappend others "$cell/$name"
        }
      }
    }
  }
  return [list $area $transistors $others]
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {[catch {read_db $::env(ODB)} message]} {
  stop "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDefUnits]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  if {[catch {source $::env(DAMAGE)} message]} {
    stop "damage script $::env(DAMAGE): $message"
  }
}

# Metal1 and up, routing and cut layers alternating
set stack {}
set started 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "Metal1"} {
    set started 1
  }
  if {$started && [$layer getType] in {ROUTING CUT}} {
    lappend stack $layer
  }
}
if {[llength $stack] == 0 || [llength $stack] % 2 == 0} {
  stop "no routing stack from Metal1 up in the database"
}
set level [dict create]
foreach layer $stack {
  set index [llength [dict keys $level]]
  if {($index % 2 == 0) != ([$layer getType] eq "ROUTING")} {
    stop "layer [$layer getName] breaks the order of routing and cut layers"
  }
  dict set level [$layer getName] $index
}

# ------------------------------------------------------------------------------
# Output pads and their input pin
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $pad_master]
if {$master eq "NULL"} {
  stop "$pad_master is not in the database"
}
set inputs {}
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    lappend inputs [$mterm getName]
  }
}
if {[llength $inputs] != 1} {
  stop "$pad_master has [llength $inputs] signal inputs ([join $inputs {, }]), 1 expected"
}
set input [lindex $inputs 0]

set cdl [read_cdl $pad_cdl]
if {![dict exists $cdl $pad_master] || $input ni [dict get $cdl $pad_master ports]} {
  stop "$pad_cdl has no $pad_master with a port $input"
}
lassign [gate_area $cdl $pad_master $input] gate_area transistors others
if {[llength $others] > 0 || $gate_area <= 0} {
  stop "$pad_master/$input in $pad_cdl reaches more than gates: [join $others {, }]"
}
info_line gate_area [format "%.4f um2 at %s/%s, W*L of %d transistors (%s)" \
  $gate_area $pad_master $input $transistors $pad_cdl]
set summary [dict create]
foreach layer $stack {
  set name [$layer getName]
  if {![dict exists $rules $name]} {
    stop "$tech_lef gives $name no antenna ratio"
  }
  dict for {keyword points} [dict get $rules $name] {
    if {$keyword in {ANTENNAAREARATIO ANTENNACUMAREARATIO}} {
      set sort [expr {$keyword eq "ANTENNAAREARATIO" ? "partial" : "cumulative"}]
      dict lappend summary "$sort [lindex $points 0 1]" $name
    }
  }
}
info_line rules "ANTENNA statements of $tech_lef"
dict for {rule names} $summary {
  info_line rules "$rule on [join $names {, }], with the diffusion curve where one is connected"
}

set pads {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend pads $inst
  }
}
check pads [expr {[llength $pads] == $pad_count}] \
  "[llength $pads] $pad_master instances, $pad_count expected"

# ------------------------------------------------------------------------------
# Shapes of a net
# ------------------------------------------------------------------------------

# Each shape is {level x1 y1 x2 y2 pin}, pin naming the instance pin that a
# pin shape belongs to, or empty for wires.
proc wire_shapes {net} {
  global level
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }

  # segments and vias
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path  [odb::new_dbWirePath]
  set entry [odb::new_dbWirePathShape]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $entry]} {
      set shape [odb::dbWirePathShape_shape_get $entry]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set frame [$via getBBox]
        set dx [expr {[$shape xMin] - [$frame xMin]}]
        set dy [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {[dict exists $level $name]} {
            lappend shapes [list [dict get $level $name] \
              [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] {}]
          }
        }
      } else {
        set name [[$shape getTechLayer] getName]
        if {![dict exists $level $name]} {
          return -code error "wire on $name"
        }
        lappend shapes [list [dict get $level $name] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
      }
    }
  }

  # Patches are left out by the path walk. Their offsets follow the RECT
  # opcode in the raw wire, and the decoder gives their layer in the same order.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lassign [$wire getCoord $index] x y
      lappend patches [list [expr {$x + [$wire getData $index]}] \
                            [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                            [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                            [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $patches $count] x1 y1 x2 y2
      set name [[$decoder getLayer] getName]
      lappend shapes [list [dict get $level $name] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] {}]
      incr count
    }
  }
  if {$count != [llength $patches]} {
    return -code error "$count patches decoded, [llength $patches] in the raw wire"
  }
  return $shapes
}

proc pin_shapes {iterm} {
  global level
  set shapes {}
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set name [$layer getName]
    if {[dict exists $level $name]} {
      lappend shapes [list [dict get $level $name] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin]
    }
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# Connectivity and areas
# ------------------------------------------------------------------------------

proc find {index} {
  upvar parent parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc join_sets {a b} {
  upvar parent parent
  set a [find $a]
  set b [find $b]
  if {$a != $b} {
    lset parent $a $b
  }
}

# Area of a union of rectangles, in the square of the database unit
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left  [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        set covered [expr {$covered + $y2 - $top}]
        set top $y2
      }
    }
    set area [expr {$area + wide($right - $left) * $covered}]
  }
  return $area
}

proc touching {a b} {
  expr {[lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] &&
        [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

proc overlapping {a b} {
  expr {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] &&
        [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]}
}

# ------------------------------------------------------------------------------
# Antenna ratios per output pad net
# ------------------------------------------------------------------------------

foreach pad [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads] {
  set gate_pin [$pad findITerm $input]
  set net [$gate_pin getNet]
  set label [$pad getName]
  set pad_net [$pad findITerm pad]
  if {$pad_net ne "NULL" && [$pad_net getNet] ne "NULL" && [llength [[$pad_net getNet] getBTerms]] > 0} {
    set label [[lindex [[$pad_net getNet] getBTerms] 0] getName]
  }
  if {$net eq "NULL"} {
    check $label 0 "[$pad getName]/$input is on no net"
    continue
  }
  if {[catch {wire_shapes $net} shapes]} {
    check $label 0 "[$net getName]: $shapes"
    continue
  }
  if {[llength $shapes] == 0} {
    check $label 0 "[$net getName] is not routed"
    continue
  }

  # pins on the net, with the diffusion of each
  set gate_name [$pad getName]/$input
  set pin_diffusion [dict create]
  set drivers {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $diffusion $key]} {
      dict set pin_diffusion $pin [dict get $diffusion $key]
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers "$pin ([[[$iterm getInst] getMaster] getName], diffusion [expr {[dict exists $diffusion $key] ? [dict get $diffusion $key] : 0}] um2)"
    }
    lappend shapes {*}[pin_shapes $iterm]
  }
  info_line $label "net [$net getName], driver [join $drivers {, }], [llength $shapes] shapes"

  # shapes come in by level, each level as its layer is made
  set by_level [dict create]
  set index 0
  foreach shape $shapes {
    dict lappend by_level [lindex $shape 0] $index
    incr index
  }
  set parent {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lappend parent $i
  }
  set first_of_pin [dict create]

  set cumulative [dict create metal 0.0 cut 0.0]
  set worst_use  -1.0
  set worst_text ""
  set joined     0
  for {set current 0} {$current < [llength $stack]} {incr current} {
    set layer_name [[lindex $stack $current] getName]
    set kind [expr {$current % 2 == 0 ? "metal" : "cut"}]
    set new [expr {[dict exists $by_level $current] ? [dict get $by_level $current] : {}}]

    foreach i $new {
      set shape [lindex $shapes $i]
      set pin [lindex $shape 5]
      if {$pin ne ""} {
        if {[dict exists $first_of_pin $pin]} {
          join_sets $i [dict get $first_of_pin $pin]
        } else {
          dict set first_of_pin $pin $i
        }
      }
      foreach j $new {
        if {$j < $i && [touching $shape [lindex $shapes $j]]} {
          join_sets $i $j
        }
      }
      if {$current > 0 && [dict exists $by_level [expr {$current - 1}]]} {
        foreach j [dict get $by_level [expr {$current - 1}]] {
          if {[overlapping $shape [lindex $shapes $j]]} {
            join_sets $i $j
          }
        }
      }
    }

    if {![dict exists $first_of_pin $gate_name]} {
      continue
    }
    set root [find [dict get $first_of_pin $gate_name]]
    set rects {}
    foreach i $new {
      if {[find $i] == $root} {
        lappend rects [lrange [lindex $shapes $i] 1 4]
      }
    }
    set protection 0.0
    set protectors {}
    dict for {pin area} $pin_diffusion {
      if {[dict exists $first_of_pin $pin] && [find [dict get $first_of_pin $pin]] == $root} {
        set protection [expr {$protection + $area}]
        lappend protectors $pin
      }
    }
    set partial [expr {[union_area $rects] / double($dbu) / $dbu / $gate_area}]
    dict set cumulative $kind [expr {[dict get $cumulative $kind] + $partial}]
    set joined [expr {[llength $protectors] > 0}]
    if {[llength $rects] == 0} {
      continue
    }

    set layer_rules [expr {[dict exists $rules $layer_name] ? [dict get $rules $layer_name] : {}}]
    set tested 0
    foreach {name value diffusion_name} [list ANTENNAAREARATIO $partial ANTENNADIFFAREARATIO \
                                              ANTENNACUMAREARATIO [dict get $cumulative $kind] ANTENNACUMDIFFAREARATIO] {
      if {![dict exists $layer_rules $name]} {
        continue
      }
      if {$protection > 0 && [dict exists $layer_rules $diffusion_name]} {
        set limit [curve [dict get $layer_rules $diffusion_name] $protection]
        set basis [format "diffusion %.4f um2" $protection]
      } else {
        set limit [curve [dict get $layer_rules $name] 0]
        set basis "no diffusion"
      }
      set sort [expr {$name eq "ANTENNAAREARATIO" ? "partial" : "cumulative"}]
      info_line $label [format "%-9s partial %8.2f  cumulative %8.2f  limit %9.1f on the %s ratio (%s)" \
        $layer_name $partial [dict get $cumulative $kind] $limit $sort $basis]
      set use [expr {$value / $limit}]
      if {$use > $worst_use} {
        set worst_use  $use
        set worst_text [format "%s %s %.2f against %.1f (%s)" $layer_name $sort $value $limit $basis]
      }
      incr tested
    }
    if {!$tested} {
      check $label 0 "$layer_name carries [llength $rects] shapes of the pad pin's part, and the LEF gives it no ratio"
    }
  }

  if {$worst_use < 0} {
    check $label 0 "no layer with a ratio holds the pad pin"
  } elseif {!$joined} {
    check $label 0 "the routed shapes do not join $gate_name to a driver or diode; $worst_text"
  } else {
    check $label [expr {$worst_use <= 1.0}] "worst $worst_text"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
