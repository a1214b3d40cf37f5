# Timing model against the routed block, figure by figure

# Tolerances at the sharp edge
# Setup and hold come as close as the lumped pin capacitance allows. The model folds a port's wire
# into its pin capacitance, times that wire from an ideal ramp at the port and cannot follow the
# slew that the chip's driver gives at its far end. On the R8 and E4 layouts the median difference
# is 0.2 ps and the worst 41 ps (hold of scan_in[7], 0.169 pF, slow corner), then scan_in[2],
# record_start and scan_in[6], so 50 ps, the hold uncertainty, is allowed. Clock-to-output comes
# within 4.5 ps, the error of interpolating the delay tables between their load points, and is
# allowed 10 ps. The clock tree arcs are the block's own register latencies and differ only by
# rounding.
set tolerance_ps [dict create setup 50.0 hold 50.0 output_max 10.0 output_min 10.0 latency_min 1.0 latency_max 1.0]
set kinds {setup hold output_max output_min latency_min latency_max}

# Clock-edge allowance at the 0.3 ns edge, per corner
# The model's arcs are scalar in the clock slew, so a chip-level tool must add the block's own
# response to a slower clock edge, which doc/integration.rst gives as these figures. With the root
# buffer beside each clock pin, the block's figures move by up to 147 ps at the slow corner, 115 ps
# at the typical and 85 ps at the fast one (R9), and the figures leave about 10% above that. The
# block's greatest change between the two edges must stay within them.
set edge_allowance_ps [dict create slow_1p08V_125C 165.0 typ_1p20V_25C 130.0 fast_1p32V_m40C 95.0]

set failures 0
set structure {}
proc fail {item detail} {
  global failures structure
  incr failures
  lappend structure "FAIL $item: $detail"
}

if {[llength $argv] != 4} {
  puts "FAIL setup: usage: tclsh compare_model.tcl LEVEL DIRECTORY CORNERS MODES"
  puts "MODEL CHECK FAILED"
  exit 1
}
lassign $argv level directory corners modes

# Figure files
proc read_figures {file} {
  set figures [dict create ports {} values {} header {}]
  if {![file readable $file]} {
    fail setup "$file does not exist, see [file rootname $file].log"
    return ""
  }
  set input [open $file]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  if {[lindex $lines end] ne "END"} {
    fail parse "$file does not end with END"
    return ""
  }
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    if {[regexp {^(SIDE|SDC|CLOCK_PORTS|PORT_DELAYS|LATENCY_BOUNDS|ARCS) (.*)$} $line -> key value]} {
      dict set figures header $key $value
    } elseif {[regexp {^PORT (\S+) (input|output|bidirect|power|ground)$} $line -> port direction]} {
      dict set figures ports $port $direction
    } elseif {[regexp {^(sharp|slow) (setup|hold|output_max|output_min) (\S+) (\S+) (-?\d+\.\d+)$} $line -> edge kind clock port value]
      || [regexp {^(sharp|slow) (latency_min|latency_max) (\S+) (rise|fall) (-?\d+\.\d+)$} $line -> edge kind clock port value]} {
      dict set figures values [list $edge $kind $clock $port] $value
    } else {
      fail parse "$file line $number: $line"
      return ""
    }
  }
  foreach key {SIDE SDC CLOCK_PORTS PORT_DELAYS LATENCY_BOUNDS} {
    if {![dict exists $figures header $key]} {
      fail parse "$file has no $key line"
      return ""
    }
  }
  if {[dict size [dict get $figures values]] == 0} {
    fail parse "$file has no figure"
    return ""
  }
  return $figures
}

set summary {}
set sensitivity {}
set details {}
set conditions ""
set untimed {}
set supplies {}
set arc_forms {}
foreach corner $corners {
  foreach mode $modes {
    set block [read_figures [file join $directory block_${corner}_$mode.fig]]
    set model [read_figures [file join $directory model_${corner}_$mode.fig]]
    if {$block eq "" || $model eq ""} {
      foreach edge {sharp slow} { lappend summary [format "%-16s %-5s %-5s not compared" $corner $mode $edge] }
      continue
    }

    if {$conditions eq ""} { set conditions [dict get $block header] }
    if {![dict exists $model header ARCS]} {
      fail parse "[file join $directory model_${corner}_$mode.fig] has no ARCS line"
    } else {
      dict set arc_forms "$corner $mode" [dict get $model header ARCS]
    }

    # Ports on both sides
    set block_ports [dict get $block ports]
    set model_ports [dict get $model ports]
    dict for {port direction} $block_ports {
      if {![dict exists $model_ports $port]} {
        fail missing "$corner $mode port $port ($direction) is not in the model"
      } elseif {$direction in {power ground}} {
        dict set supplies $port "$direction in the block, [dict get $model_ports $port] in the model"
      } elseif {[dict get $model_ports $port] ne $direction} {
        fail missing "$corner $mode port $port is $direction in the block, [dict get $model_ports $port] in the model"
      }
    }
    dict for {port direction} $model_ports {
      if {![dict exists $block_ports $port]} { fail missing "$corner $mode port $port ($direction) is not in the block" }
    }

    # Figures on both sides
    set block_values [dict get $block values]
    set model_values [dict get $model values]
    dict for {key value} $block_values {
      if {![dict exists $model_values $key]} { fail missing "$corner $mode [join $key] has no figure on the model side" }
    }
    dict for {key value} $model_values {
      if {![dict exists $block_values $key]} { fail missing "$corner $mode [join $key] has no figure on the block side" }
    }
    set timed {}
    dict for {key value} [dict merge $block_values $model_values] {
      if {[lindex $key 1] ni {latency_min latency_max}} { dict set timed [lindex $key 3] 1 }
    }
    foreach port [dict keys $block_ports] {
      if {![dict exists $timed $port] && $port ni [dict get $block header CLOCK_PORTS] && ![dict exists $supplies $port]} {
        dict set untimed $port 1
      }
    }

    # Block alone at the slow edge
    # The model's arcs are scalar in the clock slew, so its figures are the same at both edges and
    # differ there from the block's by the block's own response to the slower edge, which a
    # chip-level tool must add itself. The slow edge is therefore allowed the sharp edge's tolerance
    # plus the block's greatest change of any figure between the two edges.
    set change {}
    if {![dict exists $edge_allowance_ps $corner]} {
      fail setup "no clock-edge allowance is given for corner $corner"
      continue
    }
    set allowance [dict get $edge_allowance_ps $corner]
    set response 0.0
    dict for {key slow_value} $block_values {
      lassign $key key_edge kind clock port
      set sharp_key [list sharp $kind $clock $port]
      if {$key_edge ne "slow" || ![dict exists $block_values $sharp_key]} continue
      set difference [expr {($slow_value - [dict get $block_values $sharp_key]) * 1000.0}]
      set response [expr {max($response, abs($difference))}]
      if {![dict exists $change $kind] || abs($difference) > abs([lindex [dict get $change $kind] 0])} {
        dict set change $kind [list $difference "$clock $port"]
      }
    }
    set cells {}
    foreach kind $kinds {
      if {[dict exists $change $kind]} {
        lappend cells [format "%s %+.1f %s" $kind {*}[dict get $change $kind]]
      } else {
        fail missing "$corner $mode block has no $kind figure at both edges"
      }
    }
    set model_change 0.0
    dict for {key slow_value} $model_values {
      set sharp_key [lreplace $key 0 0 sharp]
      if {[lindex $key 0] eq "slow" && [dict exists $model_values $sharp_key]} {
        set model_change [expr {max($model_change, abs($slow_value - [dict get $model_values $sharp_key]) * 1000.0)}]
      }
    }
    lappend sensitivity [format "%-16s %-5s  %s,  model at most %.1f" $corner $mode [join $cells ",  "] $model_change]
    if {$response > $allowance} {
      fail edge_response [format "%s %s: the block changes by up to %.1f ps at the slow edge, over the allowance of %.1f ps" \
        $corner $mode $response $allowance]
    }

    # Differences, model less block
    foreach edge {sharp slow} {
      set extra [expr {$edge eq "slow" ? $allowance : 0.0}]
      set worst {}
      set compared 0
      set over 0
      dict for {key block_value} $block_values {
        lassign $key key_edge kind clock port
        if {$key_edge ne $edge || ![dict exists $model_values $key]} continue
        set model_value [dict get $model_values $key]
        set difference [expr {($model_value - $block_value) * 1000.0}]
        incr compared
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $difference "$clock $port"]
        }
        set tolerance [expr {[dict get $tolerance_ps $kind] + $extra}]
        if {abs($difference) > $tolerance} {
          incr over
          lappend details [format "FAIL difference: %s %s %s %s %s %s: block %.4f ns, model %.4f ns, %+.1f ps, tolerance %.1f ps" \
            $corner $mode $edge $kind $clock $port $block_value $model_value $difference $tolerance]
        }
      }
      set cells {}
      foreach kind $kinds {
        if {![dict exists $worst $kind]} {
          fail missing "$corner $mode $edge has no $kind figure"
          lappend cells "$kind none"
          continue
        }
        lassign [dict get $worst $kind] difference where
        lappend cells [format "%s %+.1f %s" $kind $difference $where]
      }
      if {$over} {
        incr failures
        set verdict "FAIL, $over over the tolerance"
      } else {
        set verdict PASS
      }
      lappend summary [format "%-16s %-5s %-5s %4d figures  %s  allowance %.1f  %s" \
        $corner $mode $edge $compared [join $cells ",  "] $extra $verdict]
    }
  }
}

set output [open [file join $directory differences.rpt] w]
puts $output [join [concat $structure $details] \n]
close $output

puts "Model check of $level: the timing model of each corner and mode in a wrapper against the routed block"
puts ""
if {$conditions ne ""} {
  puts "Both sides read the mode's SDC as committed, with these differences from sign-off:"
  puts "- the [dict get $conditions PORT_DELAYS] port delays are 0 against the clock at its port, where sign-off takes"
  puts "  the budgets against the register nearest the mean clock arrival"
  puts "- the clock ports ([dict get $conditions CLOCK_PORTS]) have no driving cell and a transition of 0 (sharp edge)"
  puts "  or 0.3 ns (slow edge), where sign-off drives them with sg13g2_buf_4"
  puts "- the [dict get $conditions LATENCY_BOUNDS] reset and crossing bounds keep the clock latency, where sign-off"
  puts "  reads them with -ignore_clock_latency"
  puts ""
}
puts "Differences are model less block, in ps: setup and hold slacks with zero port delays, clock-to-output"
puts "arrivals (output_max, output_min), and the least and greatest register clock latency (latency_min,"
puts "latency_max). Tolerances at the sharp edge:[join [lmap kind $kinds {format " %s %.0f ps" $kind [dict get $tolerance_ps $kind]}] ,]."
puts "The slow edge adds the clock-edge allowance of its corner:[join [lmap {corner value} $edge_allowance_ps {format " %s %.0f ps" $corner $value}] ,]."
puts "The model cannot show the block's response to a slower clock edge, so a chip-level tool must add it, and"
puts "the block's own greatest change between the two edges must stay within the allowance."
puts ""
puts [join $summary \n]
puts ""
if {[llength $sensitivity]} {
  puts "Block alone, slow edge less sharp edge, in ps, and the model's greatest change:"
  puts [join $sensitivity \n]
  puts ""
}
dict for {condition forms} $arc_forms { puts "Model arcs at $condition: $forms" }
dict for {port directions} $supplies { puts "Supply port $port: $directions" }
if {[dict size $untimed]} { puts "Ports timed on neither side: [join [lsort [dict keys $untimed]] {, }]" }
if {[llength $structure]} { puts "\n[join $structure \n]" }
if {[llength $details]} { puts "\n[llength $details] figures over the tolerance, listed in [file join $directory differences.rpt]" }
if {$failures} {
  puts "MODEL CHECK FAILED"
  exit 1
}
puts "MODEL CHECK PASSED"
