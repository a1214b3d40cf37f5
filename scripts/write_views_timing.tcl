# Liberty timing model of the routed block at one corner and mode

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY VIEWS_LIBRARY VIEWS_LIB VIEWS_NOMINAL_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(VIEWS_LIBERTY) $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $file]} { fail "$file does not exist" }
}

# One corner per session
# With several corners loaded, the model takes one corner's delays for all of them and hides hold
# misses at the fast corner, so every corner gets a session of its own.
foreach file $::env(VIEWS_LIBERTY) { read_liberty $file }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# Clock ports without a driving cell
# The boundary constraints drive every input with sg13g2_buf_4, the clock ports too, and
# write_timing_model would count that buffer into every arc. OpenSTA keeps a driving cell once it is
# set (set_input_transition and set_drive leave it in place), so the clock ports are left out of
# set_driving_cell while the constraints are read.
rename set_driving_cell ::wdb_set_driving_cell
proc set_driving_cell {args} {
  set ::clock_ports_undriven [clock_ports]
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports_undriven} { lappend ports $port }
  }
  uplevel 1 [list ::wdb_set_driving_cell {*}[lrange $args 0 end-1] $ports]
}

# Port delays and bounds as in the model check
# write_timing_model sets its own port delays, and its model is the same with these changes or
# without them. They serve the slacks that measure the derates below, which are taken with every
# port delay at 0 on its own clock and with the clock latency kept in the reset and crossing bounds,
# as scripts/check_model.tcl times the block. Clocks are still ideal while the SDC is read, so
# at_mean_arrival gives no reference pin.
proc delay_at_port {command arguments} {
  if {"-reference_pin" in $arguments} { fail "$command with a reference pin: $arguments" }
  if {![string is double -strict [lindex $arguments end-1]]} { fail "$command without a delay: $arguments" }
  uplevel 2 [linsert [lreplace $arguments end-1 end-1 0.0] 0 ::wdb_$command]
}
foreach command {set_input_delay set_output_delay} {
  rename $command ::wdb_$command
  proc $command {args} "delay_at_port $command \$args"
}
rename set_max_delay ::wdb_set_max_delay
proc set_max_delay {args} {
  uplevel 1 [linsert [lsearch -all -inline -not -exact $args -ignore_clock_latency] 0 ::wdb_set_max_delay]
}

read_sdc $::env(VIEWS_SDC)
if {![info exists ::clock_ports_undriven] || [llength $::clock_ports_undriven] == 0} {
  fail "$::env(VIEWS_SDC) sets no driving cell after its clocks, so none was taken off a clock port"
}
if {$::clock_ports_undriven ne [clock_ports]} { fail "$::env(VIEWS_SDC) sets its driving cells before its clocks" }
puts "Clock ports without a driving cell: $::clock_ports_undriven"
set_propagated_clock [all_clocks]

# Data inputs at their own slew
# A chip-level tool adds its own driver into the model's pin capacitance, so the boundary's
# sg13g2_buf_4 must not stay inside the setup and hold arcs. Each data input keeps the slew that the
# buffer gives it on this layout. No command removes a driving cell, so it is cleared by setting an
# empty one through OpenSTA's own set_drive_cell_cmd.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::clock_ports_undriven} { lappend data_inputs $port }
}
set slews {}
foreach port $data_inputs {
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set slew [get_property $port $property]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      fail "[get_full_name $port] has $property '$slew' with the driving cell"
    }
    dict set slews [get_full_name $port] $property $slew
  }
}
foreach port $data_inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  dict for {property slew} [dict get $slews [get_full_name $port]] {
    lassign [split $property _] - min_max edge
    set_input_transition -$edge -$min_max $slew $port
  }
}
set slowest {"" 0.0}
dict for {name figures} $slews {
  set slew [tcl::mathfunc::max {*}[dict values $figures]]
  if {$slew > [lindex $slowest 1]} { set slowest [list $name $slew] }
}
puts "Data inputs at their own slew: [llength $data_inputs], slowest [lindex $slowest 0] [format %.4f [lindex $slowest 1]] ns"
foreach port $data_inputs {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $port $property]
    set wanted [dict get $slews [get_full_name $port] $property]
    if {abs($slew - $wanted) > 1e-4} {
      fail "[get_full_name $port] has $property $slew after the driving cell was cleared, not $wanted"
    }
  }
}

# Parasitics read again
# Once OpenSTA has timed the SPEF nets, it keeps their reduced loads when a port load changes. The
# model sets its own output loads, so without this read it would count the constraints' 10 fF under
# each of its load points.
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name wdb $::env(VIEWS_NOMINAL_LIB)
read_spef $::env(VIEWS_SPEF)

# Port slacks and register latencies
# {port clock setup|hold rise|fall} and {clock latency min|max rise|fall}, in ns
proc measure {} {
  set figures {}
  foreach port $::data_inputs {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                       -group_path_count 1 -endpoint_path_count 1] {
          set key [list $name [get_name $clock] [expr {[$end min_max] eq "max" ? "setup" : "hold"}] $edge]
          set slack [expr {[$end slack] * 1e9}]
          if {![dict exists $figures $key] || $slack < [dict get $figures $key]} { dict set figures $key $slack }
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    sta::redirect_string_begin
    set status [catch { report_clock_latency -clocks $clock -include_internal_latency -digits 5 } message]
    set report [sta::redirect_string_end]
    if {$status} { fail "report_clock_latency of $clock_name: $message" }
    set sense ""
    set found {}
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> sense]} continue
      if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$} $line -> low high]} {
        if {$sense eq ""} break
        dict set figures [list $clock_name latency min $sense] $low
        dict set figures [list $clock_name latency max $sense] $high
        lappend found $sense
        set sense ""
      }
    }
    if {[lsort $found] ne {fall rise}} { fail "report_clock_latency of $clock_name gave latency lines for '$found':\n$report" }
  }
  return $figures
}

# Derates into the model
# write_timing_model ignores set_timing_derate, so all its arcs are nominal. The chip's timer
# derates the clock-to-output tables with its own OCV, so they stay as written. It applies no
# derate to setup, hold or clock tree arcs (OpenSTA leaves them nominal in the model check), so
# each of those takes the change that the SDC's derates make to the block's slack or latency.
set derated [measure]
unset_timing_derate
set nominal [measure]

set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_of_port [get_full_name $source] [get_name $clock] }
}

proc correction {pin type related table} {
  set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
  switch $type {
    setup_rising - hold_rising {
      if {![dict exists $::clock_of_port $related]} { fail "$pin $type: related pin '$related' is no clock port" }
      set key [list $pin [dict get $::clock_of_port $related] [lindex [split $type _] 0] $edge]
      set sign 1.0
    }
    min_clock_tree_path - max_clock_tree_path {
      if {![dict exists $::clock_of_port $pin]} { fail "$pin $type: the pin is no clock port" }
      set key [list [dict get $::clock_of_port $pin] latency [string range $type 0 2] $edge]
      set sign -1.0
    }
    default { fail "$pin has a $type arc, which no derate rule covers" }
  }
  foreach side {nominal derated} {
    if {![dict exists [set ::$side] $key]} { fail "$pin $type $table: no $side figure for '$key'" }
  }
  return [expr {$sign * ([dict get $::nominal $key] - [dict get $::derated $key])}]
}

set input [open $::env(VIEWS_NOMINAL_LIB)]
set lines [split [read $input] \n]
close $input
set pin ""
set type ""
set related ""
set table ""
set corrected {}
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set type ""
    set table ""
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set type ""
    set related ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{$} $line -> table template]} {
    if {$type ne "rising_edge" && $template ne "scalar"} { fail "$pin $type $table is a table of $template, not a scalar" }
  } elseif {[regexp {^(\s*)values\("(-?\d+\.\d+)"\);$} $line -> indent value] && $type ni {"" rising_edge}} {
    if {$table eq ""} { fail "$pin $type: a value outside a table" }
    set change [correction $pin $type $related $table]
    dict lappend corrected $type $change
    set line [format {%svalues("%.5f");} $indent [expr {$value + $change}]]
    set table ""
  } elseif {[regexp {values\(} $line] && $type ni {"" rising_edge}} {
    fail "$pin $type: unparsed line: $line"
  }
  lappend written $line
}
foreach type {setup_rising hold_rising min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $corrected $type]} { fail "$::env(VIEWS_NOMINAL_LIB) has no $type arc" }
  set changes [lsort -real [dict get $corrected $type]]
  puts [format "Derates: %d %s values, %+.1f to %+.1f ps" [llength $changes] $type \
    [expr {[lindex $changes 0] * 1000}] [expr {[lindex $changes end] * 1000}]]
}

set header [list \
  "/* Generated by scripts/write_views_timing.tcl from [file tail $::env(VIEWS_ODB)],\
[file tail $::env(VIEWS_SPEF)] and [file tail $::env(VIEWS_SDC)]." \
  "   OpenSTA's write_timing_model wrote the model, and the script then added to its setup, hold and" \
  "   clock tree arcs the change that the SDC's timing derates make to the block's slacks and register" \
  "   latencies. Data inputs are timed at their own slew, without the boundary's driving cell. */"]
set output [open $::env(VIEWS_LIB) w]
puts -nonewline $output [join [concat $header $written] \n]
close $output
puts "Wrote $::env(VIEWS_LIB)"
