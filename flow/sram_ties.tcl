# SRAM constant pins: neighbouring pins of one value share a tie cell, up to the fanout limit of 8.
# Synthesis gives each of the about 1,800 byte-mask and BIST pins a tie cell of its own, which
# crowd the pin channels and overflowed the global route at their mouths.
set block [ord::get_db_block]
set group_size 8
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set constants [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isOutputSignal] && $master in {sg13g2_tiehi sg13g2_tielo}} {
        lassign [$iterm getAvgXY] - x
        dict lappend constants $master [list $x $iterm [$other getInst] $net]
      }
    }
  }
  dict for {master pins} $constants {
    set pins [lsort -real -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set shared [lindex $pins $first 3]
      foreach pin [lrange $pins [expr {$first + 1}] [expr {$first + $group_size - 1}]] {
        lassign $pin x iterm tie net
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
puts "SRAM constant pins: $removed tie cells removed"
