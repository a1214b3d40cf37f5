# Placed database with known faults, on which the placement and floorplan checks must fail:
# bank 0 moved onto bank 3, one cell's VDD pin open, one scan input open mid-chain, and one
# routing obstruction on TopMetal2, which the chip keeps for its own grid.
# Run: GOOD_ODB=... BAD_ODB=... openroad -exit -no_init scripts/make_bad_place.tcl

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set bank_3 [[$block findInst u_density_accumulator.u_bank_3.u_macro] getBBox]
set bank_0 [$block findInst u_density_accumulator.u_bank_0.u_macro]
$bank_0 setPlacementStatus PLACED
$bank_0 setLocation [expr {[$bank_3 xMin] + 100000}] [$bank_3 yMin]
$bank_0 setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VDD] disconnect
    puts "VDD opened on [$inst getName]"
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match u_capture_control.capture_flag* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCD] disconnect
    puts "SCD opened on [$inst getName]"
    break
  }
}

set top_metal_2 [[[ord::get_db] getTech] findLayer TopMetal2]
odb::dbObstruction_create $block $top_metal_2 [$bank_3 xMin] [$bank_3 yMin] [expr {[$bank_3 xMin] + 10000}] [expr {[$bank_3 yMin] + 10000}]
puts "TopMetal2 obstruction over bank 3"

write_db $::env(BAD_ODB)
