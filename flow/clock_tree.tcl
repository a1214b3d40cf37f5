# Clock tree, before the tree builder

# The SRAM clock pins leave core_clk here, so that the tree balances the registers alone. After the
# tree, post_cts.tcl hangs each SRAM on an earlier branch, about 0.5 ns ahead of the registers.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm A_CLK] disconnect
  incr held
}
puts "SRAM clock pins held out of the tree: $held"

# Spare flops stay out of the tree as well. They sit at the far ends of the free rows, and as sinks
# they gave R10's register tree 237 clusters against R9's 215: the tree builder stops dividing at
# fewer than 8 clusters a region, so 237 over 32 regions took a sixth level of 64 buffers for every
# register (1.94 mW at sign-off) and 0.23 ns more latency. After the tree, post_cts.tcl clocks each
# cluster's flops from the tree's last trunk level through a buffer of their own.
set ::wdb_spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  lappend ::wdb_spare_flops [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "Spare flops held out of the tree: [llength $::wdb_spare_flops]"

# Registers across an SRAM from the rest of their clock gate's branch
# The tree builder roots a gated branch at the middle of its registers' box. When one register of
# the extrema column branch sat south of the record buffer above it and the other fifteen north,
# the root fell on the SRAM and was legalized to its south edge, so the branch crossed the SRAM
# twice and its registers arrived 0.6 ns after the ungated ones once routed (R6). A few such
# registers are moved to the branch's side of the SRAM, next to its edge.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
proc ::wdb_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { lappend registers [$iterm getInst] }
  }
  if {![llength $registers]} continue
  set xs [lsort -integer [lmap register $registers {lindex [wdb_center $register] 0}]]
  set ys [lsort -integer [lmap register $registers {lindex [wdb_center $register] 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set far {}
  foreach register $registers {
    lassign [wdb_center $register] x y
    foreach sram $sram_boxes {
      if {$x < [$sram xMin] || $x > [$sram xMax] || $middle_x < [$sram xMin] || $middle_x > [$sram xMax]} continue
      if {($y < [$sram yMin] && $middle_y > [$sram yMax]) || ($y > [$sram yMax] && $middle_y < [$sram yMin])} {
        lappend far [list $register $sram]
        break
      }
    }
  }
  # Larger groups are left to the tree, because moving them would stretch their data paths.
  if {![llength $far] || [llength $far] > [llength $registers] / 8} continue
  foreach entry $far {
    lassign $entry register sram
    set box [$register getBBox]
    set y [expr {$middle_y > [$sram yMax] ? [$sram yMax] + 2000 : [$sram yMin] - 2000 - [$box getDY]}]
    $register setLocation [$box xMin] $y
    incr moved
    puts "Register [$register getName] moved to the [expr {$middle_y > [$sram yMax] ? "north" : "south"}] side of an SRAM, beside its gate's branch"
  }
}
puts "Registers moved to their clock branch's side of an SRAM: $moved"
if {$moved} { detailed_placement }
