# Deliberately bad spare cells for scripts/check_spares.py: cluster spare_27 removed, a NAND2 of spare_03 removed, a
# buffer of spare_04 unplaced, the flop of spare_01 dont_touch and the flop of spare_02 taken into use on scan_en

set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_27_* [$inst getName]] || [$inst getName] eq "spare_03_nand2_0"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

[$block findInst spare_04_buf4_0] setPlacementStatus NONE
[$block findInst spare_01_dff_0] setDoNotTouch 1
[[$block findInst spare_02_dff_0] findITerm D] connect [[$block findBTerm scan_en] getNet]
