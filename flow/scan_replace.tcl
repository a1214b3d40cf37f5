# Scan flops: every flop becomes its scan twin here, before the power grid exists,
# because scan_replace crashes on IHP once the grid is built. Chains are stitched later.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match sg13g2_slgcp* [$master getName]]} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    incr plain
    puts "Flop without a scan twin: [$inst getName] ([$master getName])"
    continue
  }
  incr scan
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
}
puts "Scan flops: $scan"
if {$plain > 0} { utl::error FLW 910 "$plain flops were not replaced by scan flops." }
