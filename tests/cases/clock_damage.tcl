# ==============================================================================
# clock_damage.tcl : delay chain in front of one core register clock
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# serializer phase register
set target NULL
foreach inst [$block getInsts] {
  if {[string match *u_out_ser.phase_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  puts "FAIL  setup                  no serializer phase register to damage"
  exit 1
}

set clock_pin [$target findITerm CLK]
set previous  [$clock_pin getNet]
lassign [$target getLocation] x y
$clock_pin disconnect

# sixteen delay cells between the leaf net and the clock pin
for {set i 0} {$i < 16} {incr i} {
  set cell [odb::dbInst_create $block $master clock_damage_delay_$i]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_damage_net_$i]
  [$cell findITerm X] connect $previous
}
$clock_pin connect $previous
puts "INFO  damage: 16 sg13g2_dlygate4sd3_1 in front of [$target getName]/CLK"
