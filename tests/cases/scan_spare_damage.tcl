# One spare flop takes its scan enable from scan_en. A layout without spares
# first gets one, tied as the spare islands tie theirs.
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set spare $inst
    break
  }
}

if {$spare eq "NULL"} {
  set db [ord::get_db]
  set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_test_tielo0]
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_test_tiehi0]
  set spare [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_test_flop0]
  set low [odb::dbNet_create $block spare_test_low]
  set high [odb::dbNet_create $block spare_test_high]
  [$tie_low findITerm L_LO] connect $low
  [$tie_high findITerm L_HI] connect $high
  foreach pin {D SCD SCE} { [$spare findITerm $pin] connect $low }
  [$spare findITerm RESET_B] connect $high
  set corner [$block getCoreArea]
  foreach inst [list $tie_low $tie_high $spare] {
    $inst setLocation [$corner xMin] [$corner yMin]
    $inst setPlacementStatus PLACED
  }
}

[$spare findITerm SCE] disconnect
[$spare findITerm SCE] connect [[$block findBTerm scan_en] getNet]
puts "damage: [$spare getName] takes its scan enable from scan_en"
