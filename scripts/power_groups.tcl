# Sign-off power of one run by group, with the register clock pins split from the data part
foreach name {POWER_RUN POWER_SUMMARY POWER_DETAIL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set power_dir $::env(POWER_RUN)/power
foreach file {power.tcl ports.sdc instances.tsv clocks.log} {
  if {![file readable $power_dir/$file]} {
    puts "Error: $power_dir/$file does not exist"
    exit 1
  }
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc output_pins {inst} {
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# Inputs as sign-off read them
namespace eval ::so {}
set stream [open $power_dir/power.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $stream
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    fail "$power_dir/power.tcl does not set ::so::$name"
  }
}
foreach file [concat $::so::libs $::so::odb $::so::spef $::so::annotate] {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

# Sign-off's instance table and clock lists
set stream [open $power_dir/instances.tsv]
set header [gets $stream]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "instances.tsv: unexpected header: $header"
}
set signoff_power [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "instances.tsv:$line_number: unparsed line: $line"
  }
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} {
      fail "instances.tsv:$line_number: unparsed line: $line"
    }
  }
  dict set signoff_power [lindex $fields 0] [lindex $fields 5]
}
close $stream

set clock_sources {}
set signoff_clock_cells [dict create]
set stream [open $power_dir/clocks.log]
while {[gets $stream line] >= 0} {
  if {[regexp {^CLOCK (\S+) \S+ \d+$} $line -> source]} {
    lappend clock_sources $source
  } elseif {[regexp {^GROUP clock (\S+)$} $line -> name]} {
    dict set signoff_clock_cells $name 1
  }
}
close $stream
if {[llength $clock_sources] == 0} {
  fail "clocks.log lists no clock source"
}

# Design, parasitics and activity
foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock network, traced from each source through buffers, inverters, delay cells and the CLK pin
# of clock gates. Every cell with an input on it is a tree cell, dummy loads included, while
# antenna diodes are left to the logic.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain_name $inst] 1
}
set tree_cells [dict create]
set clock_nets [dict create]
set sink_pins {}

proc trace_net {net branch} {
  set net_name [plain_name $net]
  if {[dict exists $::clock_nets $net_name]} return
  dict set ::clock_nets $net_name $net
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_load]} continue
    set inst [$pin instance]
    set name [plain_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set cell [$master getName]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    if {[$master isBlock] || [dict exists $::registers $name]} {
      lappend ::sink_pins $pin
      continue
    }
    if {[regexp {^sg13g2_s?lgcp} $cell]} {
      if {[$pin port_name] ne "CLK"} {
        fail "$name: clock reaches [$pin port_name] of a clock gate"
      }
      dict set ::tree_cells $name $branch
      foreach output [output_pins $inst] {
        trace_net [$output net] $name
      }
      continue
    }
    if {[$master isSequential]} {
      fail "$name ($cell): clock reaches a sequential cell that is neither a register nor a clock gate"
    }
    dict set ::tree_cells $name $branch
    foreach output [output_pins $inst] {
      trace_net [$output net] $branch
    }
  }
}

foreach source $clock_sources {
  if {[$block findBTerm $source] eq "NULL"} {
    fail "clock source $source is not a port"
  }
  trace_net [sta::find_net [[[$block findBTerm $source] getNet] getName]] $source
}

# The traced cells must be the ones whose outputs sign-off saw carrying a clock
set differences 0
foreach name [dict keys $signoff_clock_cells] {
  if {![dict exists $tree_cells $name]} {
    puts "in sign-off's clock group, not traced: $name"
    incr differences
  }
}
foreach name [dict keys $tree_cells] {
  if {![dict exists $signoff_clock_cells $name]} {
    puts "traced, not in sign-off's clock group: $name"
    incr differences
  }
}
if {$differences > 0} {
  fail "clock tree differs from sign-off's clock group in $differences cells"
}
puts "[dict size $tree_cells] clock tree cells on [dict size $clock_nets] nets, as in sign-off's clock group"

# Sinks below each tree cell, for the spare flops' share of the tree
set register_clock_pin [dict create]
foreach pin $sink_pins {
  dict set register_clock_pin [plain_name [$pin instance]] $pin
}
proc is_spare_flop {name} {
  return [expr {[string match spare_* $name] && [dict exists $::registers $name]}]
}
proc pin_cap {pin} {
  return [[$pin liberty_port] capacitance NULL max]
}
array set below {}
proc sinks_below {net} {
  set net_name [plain_name $net]
  if {[info exists ::below($net_name)]} {
    return $::below($net_name)
  }
  set total 0.0
  set spare 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_load]} continue
    set name [plain_name [$pin instance]]
    if {[dict exists $::tree_cells $name]} {
      foreach output [output_pins [$pin instance]] {
        lassign [sinks_below [$output net]] sub_total sub_spare
        set total [expr {$total + $sub_total}]
        set spare [expr {$spare + $sub_spare}]
      }
    } else {
      set total [expr {$total + [pin_cap $pin]}]
      if {[is_spare_flop $name]} {
        set spare [expr {$spare + [pin_cap $pin]}]
      }
    }
  }
  set ::below($net_name) [list $total $spare]
  return $::below($net_name)
}

# Group of each instance
proc group_of {name cell master} {
  if {[dict exists $::tree_cells $name]} {
    if {[string match clkbuf_root_* $name]} { return clock_root }
    if {[string match clkbuf_repeat_* $name]} { return clock_repeater }
    if {[regexp {^sg13g2_s?lgcp} $cell]} { return clock_gate }
    return clock_tree
  }
  if {[$master isBlock]} { return sram }
  if {[dict exists $::registers $name]} {
    if {[string match spare_* $name]} { return spare_flop_data }
    return register_data
  }
  if {[string match spare_* $name]} { return spare_logic }
  if {[$master isFiller]} { return fill }
  if {[string match hold* $name] || [string match sg13g2_dlygate* $cell]} { return hold }
  return other_logic
}

# Power as sign-off computed it, checked against its own table
set rows {}
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set cell [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set power [sta::instance_power $inst $scene]
  if {![dict exists $signoff_power $name]} {
    fail "$name is not in sign-off's instances.tsv"
  }
  set reference [dict get $signoff_power $name]
  set total [lindex $power 3]
  if {abs($total - $reference) > 1e-12 + 1e-6 * abs($reference)} {
    fail "$name: $total W here, $reference W in sign-off's table"
  }
  lappend rows [list $inst $name $cell [group_of $name $cell $master] $area $power]
}
if {[llength $rows] != [dict size $signoff_power]} {
  fail "[llength $rows] instances here, [dict size $signoff_power] in sign-off's table"
}
puts "[llength $rows] instances agree with sign-off's table"

# Second computation on the registers with every pin but the clock pin held still at its duty
# cycle. What remains of the internal power comes from the CLK pin's own tables. The data pins of
# a register load nothing else that is computed here, so the first figures stay valid. Every duty
# is read before any pin is set, because a read after a change makes the tool redo its activities.
set held {}
foreach name [dict keys $registers] {
  if {![dict exists $register_clock_pin $name]} {
    fail "$name: register without a clock pin on the clock network"
  }
  set clock_pin [dict get $register_clock_pin $name]
  set clock_density($name) [lindex [get_property $clock_pin activity] 0]
  foreach pin [get_pins -quiet -of_objects [$clock_pin instance]] {
    if {$pin eq $clock_pin || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] density duty origin
    lappend held $pin $duty
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power [dict create]
foreach name [dict keys $registers] {
  set inst [[dict get $register_clock_pin $name] instance]
  dict set clock_pin_power $name [lindex [sta::instance_power $inst $scene] 0]
}

# Sums by group
array set sum {}
proc add_to {group internal switching leakage count area} {
  foreach key {internal switching leakage count area} {
    set value [set $key]
    if {[info exists ::sum($group,$key)]} {
      set ::sum($group,$key) [expr {$::sum($group,$key) + $value}]
    } else {
      set ::sum($group,$key) $value
    }
  }
}
set spare_only_wire 0.0
set detail [open $::env(POWER_DETAIL) w]
puts $detail "instance\tcell\tgroup\tbranch\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tspare_share\twire_pf\tload_pin_pf\tclock_density\tclock_slew_rise_ns\tclock_slew_fall_ns"
foreach row $rows {
  lassign $row inst name cell group area power
  lassign $power internal switching leakage total
  set branch ""
  set clock_pin 0.0
  set spare_share 0.0
  set wire 0.0
  set load_pins 0.0
  if {[dict exists $tree_cells $name]} {
    set branch [dict get $tree_cells $name]
    set total_below 0.0
    set spare_below 0.0
    foreach output [output_pins $inst] {
      lassign [sinks_below [$output net]] sub_total sub_spare
      set total_below [expr {$total_below + $sub_total}]
      set spare_below [expr {$spare_below + $sub_spare}]
      set wire [expr {$wire + [[$output net] wire_capacitance $scene max] * 1e12}]
      set load_pins [expr {$load_pins + [[$output net] pin_capacitance $scene max] * 1e12}]
    }
    if {$total_below > 0} {
      set spare_share [expr {$spare_below / $total_below}]
    }
  }
  set clock_columns [list "" "" ""]
  if {[dict exists $clock_pin_power $name]} {
    set pin [dict get $register_clock_pin $name]
    set clock_columns [list $clock_density($name) [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set clock_pin [dict get $clock_pin_power $name]
    set pin_group [expr {$group eq "spare_flop_data" ? "spare_flop_clock_pin" : "register_clock_pin"}]
    add_to $pin_group $clock_pin 0.0 0.0 1 0.0
    add_to $group [expr {$internal - $clock_pin}] $switching $leakage 1 $area
  } else {
    add_to $group $internal $switching $leakage 1 $area
  }

  # Tree cells are shared out by the spare flops' part of the clock-pin capacitance below them
  if {$spare_share > 0} {
    add_to spare_tree_share [expr {$internal * $spare_share}] [expr {$switching * $spare_share}] [expr {$leakage * $spare_share}] 1 [expr {$area * $spare_share}]
  }
  if {$spare_share == 1.0} {
    add_to spare_tree_only $internal $switching $leakage 1 $area
    set spare_only_wire [expr {$spare_only_wire + $wire}]
  }
  puts $detail [join [list $name $cell $group $branch $area $internal $switching $leakage $total $clock_pin $spare_share $wire $load_pins {*}$clock_columns] \t]
}
close $detail

# Capacitance of the clock network, at the slow corner
set wire_cap 0.0
set pin_cap 0.0
foreach net [dict values $clock_nets] {
  set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
  set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
}
set register_cap 0.0
set spare_cap 0.0
set sram_cap 0.0
foreach pin $sink_pins {
  set name [plain_name [$pin instance]]
  if {[is_spare_flop $name]} {
    set spare_cap [expr {$spare_cap + [pin_cap $pin]}]
  } elseif {[dict exists $registers $name]} {
    set register_cap [expr {$register_cap + [pin_cap $pin]}]
  } else {
    set sram_cap [expr {$sram_cap + [pin_cap $pin]}]
  }
}

# Summary
set summary [open $::env(POWER_SUMMARY) w]
puts $summary "group\tcount\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group {clock_root clock_tree clock_repeater clock_gate register_clock_pin spare_flop_clock_pin register_data spare_flop_data spare_logic hold other_logic sram fill spare_tree_share spare_tree_only} {
  foreach key {count area internal switching leakage} {
    set $key [expr {[info exists sum($group,$key)] ? $sum($group,$key) : 0}]
  }
  set total [expr {$internal + $switching + $leakage}]
  puts $summary [join [list $group $count $area [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]] \t]
}
foreach {name value} [list clock_nets [dict size $clock_nets] clock_wire_pf [expr {$wire_cap * 1e12}] clock_pin_pf [expr {$pin_cap * 1e12}] register_clock_pin_pf [expr {$register_cap * 1e12}] spare_clock_pin_pf [expr {$spare_cap * 1e12}] sram_clock_pin_pf [expr {$sram_cap * 1e12}] spare_only_wire_pf $spare_only_wire] {
  puts $summary "figure\t$name\t$value"
}
close $summary
