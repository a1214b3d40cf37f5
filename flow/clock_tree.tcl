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
