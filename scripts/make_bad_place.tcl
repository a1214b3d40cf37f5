# Placed database with known faults, on which the placement and floorplan checks must fail:
# bank 0 moved onto bank 3, one cell's VDD pin open, one scan input open mid-chain, one
# routing obstruction on TopMetal2, which the chip keeps for its own grid, and one fault for each
# spare item but the share and the reach, which fail on a plan of their own in check_floorplan_fails.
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

# Spare clusters
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "The good database has no spare $name." }
  return $inst
}

# Spare gates and tie nets are dont_touch, so each pin edit clears it on the cell and nets involved
# and then restores it
proc move_pin {iterm net} {
  set objects [concat [list [$iterm getInst]] [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]]
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects { $object setDoNotTouch 0 }
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
  foreach object $objects state $held { $object setDoNotTouch $state }
}

set gate [spare spare_cluster01_nor2]
foreach iterm [$gate getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { move_pin $iterm NULL }
}
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
puts "spare_cluster01_nor2 removed"

[spare spare_cluster02_nand2] setDoNotTouch 0
[spare spare_cluster02_flop0] setDoNotTouch 1
puts "dont_touch cleared on spare_cluster02_nand2 and set on spare_cluster02_flop0"

# One gate into the channel east of buffer B high, 40 um from it, and one just above the extrema SRAM
set channel_side [[$block findInst u_record_buffers.u_buffer_b_high.u_macro] getBBox]
[spare spare_cluster03_inv0] setPlacementStatus PLACED
[spare spare_cluster03_inv0] setLocation [expr {[$channel_side xMax] + 40000}] [expr {[$channel_side yMin] + 40000}]
set extrema [[$block findInst u_extrema_tracker.u_extrema_sram.u_macro] getBBox]
[spare spare_cluster04_inv0] setPlacementStatus PLACED
[spare spare_cluster04_inv0] setLocation [expr {([$extrema xMin] + [$extrema xMax]) / 2}] [expr {[$extrema yMax] + 1000}]
puts "spare_cluster03_inv0 moved into a routing channel and spare_cluster04_inv0 into the extrema SRAM's keep-out"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated_clock [[$inst findITerm GCLK] getNet]
    break
  }
}
move_pin [[spare spare_cluster05_flop0] findITerm CLK] $gated_clock
puts "spare_cluster05_flop0 clocked from [$gated_clock getName]"

# Pins are tied rather than opened, so that the placement check counts no new unconstrained endpoint
move_pin [[spare spare_cluster05_flop1] findITerm SCE] [[[spare spare_cluster05_tie_high1] findITerm L_HI] getNet]
puts "SCE of spare_cluster05_flop1 tied high"

move_pin [[spare spare_cluster00_reg_flop0] findITerm RESET_B] [$block findNet core_reset_n]
puts "spare_cluster00_reg_flop0 reset by core_reset_n"

move_pin [[spare spare_cluster06_flop0] findITerm D] [[[spare spare_cluster06_tie_high1] findITerm L_HI] getNet]
puts "D of spare_cluster06_flop0 tied high"

move_pin [[spare spare_cluster07_xor2] findITerm A] NULL
puts "A opened on spare_cluster07_xor2"

# The reg_clk spare taken out of chain 7, which stays whole round it
set flop [spare spare_cluster00_reg_flop1]
set chain_net [[$flop findITerm SCD] getNet]
foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} { move_pin $iterm $chain_net }
}
move_pin [$flop findITerm SCD] [[[spare spare_cluster00_tie_high0] findITerm L_HI] getNet]
puts "spare_cluster00_reg_flop1 taken out of its scan chain, scan input tied high"

write_db $::env(BAD_ODB)
