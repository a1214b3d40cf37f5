# Port timing of the routed block, or of its timing model in a wrapper, at one corner and mode

proc fail {detail} {
  puts "FAIL setup: $detail"
  exit 1
}

foreach name {MODEL_SIDE MODEL_LIBERTY MODEL_SDC MODEL_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(MODEL_SIDE)
switch $side {
  block { set inputs {MODEL_ODB MODEL_SPEF} }
  model { set inputs {MODEL_LIB MODEL_WRAPPER} }
  default { fail "MODEL_SIDE is $side, not block or model" }
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(MODEL_LIBERTY) $::env(MODEL_SDC)] {
  if {![file readable $file]} { fail "$file does not exist" }
}

foreach file $::env(MODEL_LIBERTY) { read_liberty $file }

# Routed block
if {$side eq "block"} {
  foreach file [list $::env(MODEL_ODB) $::env(MODEL_SPEF)] {
    if {![file readable $file]} { fail "$file does not exist" }
  }
  read_db $::env(MODEL_ODB)
  read_spef $::env(MODEL_SPEF)
}

# Model in a wrapper
# The Liberty is read as text for the port list, because the wrapper must declare each bus as the
# model does. Pins inside a bus group are its bits and are skipped.
if {$side eq "model"} {
  set model_lib $::env(MODEL_LIB)
  if {![file readable $model_lib]} { fail "$model_lib does not exist" }
  set input [open $model_lib]
  set text [read $input]
  close $input
  set bus_types {}
  foreach {match type from to} [regexp -all -inline \
    {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
    dict set bus_types $type [list $from $to]
  }
  if {![regexp {\n  cell \("([^"]+)"\) \{} $text -> cell_name]} { fail "$model_lib has no cell" }
  set ports {}
  set depth 0
  set group ""
  foreach line [split $text \n] {
    if {$depth == 2 && [regexp {^\s*(pin|bus)\("([^"]+)"\) \{} $line -> kind name]} {
      set group [list $kind $name]
    }
    if {$group ne "" && $depth == 3} {
      if {[regexp {^\s*direction : (\w+);} $line -> direction]} { dict set ports [lindex $group 1] direction $direction }
      if {[regexp {^\s*bus_type : (\w+);} $line -> type]} { dict set ports [lindex $group 1] type $type }
    }
    incr depth [expr {[string length $line] - [string length [string map {\{ ""} $line]]}]
    incr depth [expr {[string length [string map {\} ""} $line]] - [string length $line]}]
    if {$depth == 2} { set group "" }
  }
  if {[dict size $ports] == 0} { fail "$model_lib declares no port on cell $cell_name" }

  # Arc forms
  set variables {}
  foreach {match template body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    set names [lmap {all name} [regexp -all -inline {variable_\d : (\w+);} $body] {set name}]
    dict set variables $template [join $names " and "]
  }
  set arcs {}
  foreach {match type table} [regexp -all -inline {timing_type : (\w+);\s*\w+\((\w+)\)} $text] {
    set form [expr {$table eq "scalar" ? "scalar" : "table of [dict get $variables $table]"}]
    dict incr arcs "$type $form"
  }
  set ::arc_forms [join [lmap {form count} $arcs {format "%d %s" $count $form}] "; "]

  set declarations {}
  set connections {}
  dict for {name fields} $ports {
    if {![dict exists $fields direction]} { fail "$model_lib: port $name has no direction" }
    set range ""
    if {[dict exists $fields type]} {
      set type [dict get $fields type]
      if {![dict exists $bus_types $type]} { fail "$model_lib: bus $name has an undeclared type $type" }
      set range "\[[join [dict get $bus_types $type] :]\] "
    }
    lappend declarations "  [dict get $fields direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set output [open $::env(MODEL_WRAPPER) w]
  puts $output "module wdb_wrapper ([join [dict keys $ports] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $cell_name u_model (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_liberty $model_lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design wdb_wrapper
}

# Mode constraints at the clock ports
# The mode's SDC is read as committed, with four changes that a model without inner pins needs.
# Clocks are still ideal while it is read, so at_mean_arrival gives the clock alone, without the
# reference pin. Every port delay is set to 0 on its own clock, so that slacks give the port's own
# setup and hold. The clock ports get no driving cell, as in the written models. The reset and
# crossing bounds lose -ignore_clock_latency, because a model carries the block's clock latency
# inside its arcs, where that option cannot take it out. The data inputs keep the boundary's
# sg13g2_buf_4, which in the wrapper drives the model's pin capacitance as the chip's own driver will.
proc delay_at_port {command arguments} {
  if {"-reference_pin" in $arguments} { fail "$command with a reference pin: $arguments" }
  set delay [lindex $arguments end-1]
  if {![string is double -strict $delay]} { fail "$command without a delay: $arguments" }
  incr ::port_delays
  set kept [lreplace $arguments end-1 end-1 0.0]
  uplevel 2 [linsert $kept 0 ::wdb_$command]
}
set ::port_delays 0
foreach command {set_input_delay set_output_delay} {
  rename $command ::wdb_$command
  proc $command {args} "delay_at_port $command \$args"
}
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}
rename set_driving_cell ::wdb_set_driving_cell
proc set_driving_cell {args} {
  set ::clock_ports [clock_ports]
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports} { lappend ports $port }
  }
  set kept [lreplace $args end end $ports]
  uplevel 1 [linsert $kept 0 ::wdb_set_driving_cell]
}
rename set_max_delay ::wdb_set_max_delay
proc set_max_delay {args} {
  if {"-ignore_clock_latency" in $args} { incr ::latency_bounds }
  set kept [lsearch -all -inline -not -exact $args -ignore_clock_latency]
  uplevel 1 [linsert $kept 0 ::wdb_set_max_delay]
}
set ::latency_bounds 0
set ::clock_ports {}
read_sdc $::env(MODEL_SDC)
if {$::clock_ports ne [clock_ports]} { fail "$::env(MODEL_SDC) sets its driving cells before its clocks" }
if {[llength $::clock_ports] == 0 || $::port_delays == 0} {
  fail "$::env(MODEL_SDC) gave [llength $::clock_ports] clock ports and $::port_delays port delays"
}
set_propagated_clock [all_clocks]
set clock_port_objects [get_ports $::clock_ports]

# Figures at each clock edge
set figures [list "SIDE $side" "SDC [file tail $::env(MODEL_SDC)]" "CLOCK_PORTS $::clock_ports" \
  "PORT_DELAYS $::port_delays" "LATENCY_BOUNDS $::latency_bounds"]
if {$side eq "model"} { lappend figures "ARCS $::arc_forms" }
foreach port [get_ports *] {
  lappend figures "PORT [get_full_name $port] [get_property $port direction]"
}

proc ns {seconds} { return [format %.4f [expr {$seconds * 1e9}]] }

proc keep {key value worse} {
  if {![dict exists $::worst $key] || [$worse $value [dict get $::worst $key]]} { dict set ::worst $key $value }
}
proc less {a b} { expr {$a < $b} }
proc more {a b} { expr {$a > $b} }

foreach {edge transition} {sharp 0.0 slow 0.3} {
  set_input_transition $transition $clock_port_objects
  set ::worst {}

  # Input setup and hold per capture clock
  foreach port [get_ports [all_inputs]] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} continue
    foreach clock [all_clocks] {
      foreach end [find_timing_paths -from $port -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        keep [list $kind [get_name $clock] $name] [ns [$end slack]] less
      }
    }
  }

  # Clock-to-output per launch clock
  foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach end [find_timing_paths -from $clock -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set kind [expr {[$end min_max] eq "max" ? "output_max" : "output_min"}]
        keep [list $kind [get_name $clock] $name] [ns [$end data_arrival_time]] [expr {$kind eq "output_max" ? "more" : "less"}]
      }
    }
  }

  # Register clock latency, model arcs included
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    sta::redirect_string_begin
    set status [catch { report_clock_latency -clocks $clock -include_internal_latency -digits 4 } message]
    set report [sta::redirect_string_end]
    if {$status} { fail "report_clock_latency of $clock_name: $message" }
    set sense ""
    set found {}
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> sense]} continue
      if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$} $line -> low high]} {
        if {$sense eq ""} break
        lappend figures "$edge latency_min $clock_name $sense $low" "$edge latency_max $clock_name $sense $high"
        lappend found $sense
        set sense ""
      }
    }
    if {[lsort $found] ne {fall rise}} { fail "report_clock_latency of $clock_name gave latency lines for '$found':\n$report" }
  }

  dict for {key value} $::worst { lappend figures "$edge [join $key] $value" }
}

lappend figures END
set output [open $::env(MODEL_FIGURES) w]
puts $output [join $figures \n]
close $output
puts "Wrote $::env(MODEL_FIGURES)"
