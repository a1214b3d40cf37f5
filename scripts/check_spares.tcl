# Spare cells of a later database against its start: every spare keeps its master, place and nets.
# Run: SPARE_START=start.odb SPARE_LATER=later.odb [SPARE_CHANGED="inst ..."] [SPARE_REMOVE=inst]
#   openroad -exit -no_init scripts/check_spares.tcl
# SPARE_CHANGED lists spares that a metal-only change uses, whose nets may change but not their
# master or place. SPARE_REMOVE takes one spare out of the later database first, to show the check failing.

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

foreach name {SPARE_START SPARE_LATER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name is not set or names no file"
    puts "SPARE CHECK FAILED: 1 items"
    exit 1
  }
}
set changed [expr {[info exists ::env(SPARE_CHANGED)] ? $::env(SPARE_CHANGED) : ""}]

# Scan source of a net through buffers and delay cells: the flop or port that drives it
proc scan_source {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 1000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return [list flop [$driver getName]] }
    if {![regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Spares of a database: master, place and the net of each signal pin, and for each spare flop its
# scan predecessors back to the chain's input port
proc read_spares {file remove} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$remove ne ""} {
    set inst [$block findInst $remove]
    if {$inst eq "NULL"} {
      puts "FAIL setup: $remove is not an instance of [file tail $file]"
      puts "SPARE CHECK FAILED: 1 items"
      exit 1
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    puts "$remove removed from [file tail $file]"
  }
  set spares [dict create]
  set predecessors [dict create]
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![string match spare_* $name]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    dict set spares $name [dict create master [[$inst getMaster] getName] place "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]" \
      pins [lsort -stride 2 $pins]]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set chain {}
    set flop $inst
    while {[llength $chain] < 10000} {
      set source [scan_source [[$flop findITerm SCD] getNet]]
      lappend chain $source
      if {[lindex $source 0] ne "flop"} break
      set flop [$block findInst [lindex $source 1]]
    }
    dict set predecessors $name $chain
  }
  odb::dbDatabase_destroy $db
  return [list $spares $predecessors $names]
}

set remove [expr {[info exists ::env(SPARE_REMOVE)] ? $::env(SPARE_REMOVE) : ""}]
lassign [read_spares $::env(SPARE_START) ""] start start_chains start_names
lassign [read_spares $::env(SPARE_LATER) $remove] later later_chains later_names
puts "Spares: [dict size $start] in [file tail $::env(SPARE_START)], [dict size $later] in [file tail $::env(SPARE_LATER)]"
if {![dict size $start]} {
  puts "FAIL spare_presence: the start has no spares"
  puts "SPARE CHECK FAILED: 1 items"
  exit 1
}
set unknown {}
foreach name $changed {
  if {![dict exists $start $name]} { lappend unknown $name }
}
result [expr {![llength $unknown]}] spare_changed_list \
  "[llength $changed] spares may change their nets; [llength $unknown] of them are not spares of the start [lrange $unknown 0 4]"

# Presence, master and place
set missing {}
set other_master 0
set moved 0
dict for {name view} $start {
  if {![dict exists $later $name]} {
    lappend missing $name
    continue
  }
  set later_view [dict get $later $name]
  if {[dict get $view master] ne [dict get $later_view master]} {
    incr other_master
    if {$other_master <= 5} { puts "  $name: [dict get $view master] became [dict get $later_view master]" }
  }
  if {[dict get $view place] ne [dict get $later_view place]} {
    incr moved
    if {$moved <= 5} { puts "  $name: place [dict get $view place] became [dict get $later_view place]" }
  }
}
set added {}
foreach name [dict keys $later] {
  if {![dict exists $start $name]} { lappend added $name }
}
result [expr {![llength $missing]}] spare_presence \
  "[llength $missing] of [dict size $start] spares of the start missing from the later database [lrange [lsort $missing] 0 4]"
result [expr {![llength $added]}] spare_added "[llength $added] spares in the later database that the start lacks [lrange [lsort $added] 0 4]"
result [expr {$other_master == 0}] spare_master "$other_master of [dict size $start] spares with another master"
result [expr {$moved == 0}] spare_place "$moved of [dict size $start] spares moved, turned or with another placement status"

# Nets of the signal pins
# A scan input's net is renamed legitimately when a later repair puts a fanout or hold buffer in front
# of it, or when the flop before it in the chain is removed and the chain joined round it. The scan
# input then passes when its scan source is the nearest predecessor of the start that still exists.
set pin_count 0
set other_net 0
set renamed 0
dict for {name view} $start {
  if {$name ni $changed && [dict exists $later $name]} {
    set later_pins [dict get $later $name pins]
    dict for {pin net} [dict get $view pins] {
      incr pin_count
      set later_net [expr {[dict exists $later_pins $pin] ? [dict get $later_pins $pin] : "no pin"}]
      if {$later_net eq $net} continue
      if {$pin eq "SCD"} {
        set expected ""
        foreach source [dict get $start_chains $name] {
          if {[lindex $source 0] ne "flop" || [dict exists $later_names [lindex $source 1]]} {
            set expected $source
            break
          }
        }
        if {$expected ne "" && [lindex [dict get $later_chains $name] 0] eq $expected} {
          incr renamed
          continue
        }
      }
      incr other_net
      if {$other_net <= 10} { puts "  $name/$pin: $net became $later_net" }
    }
  }
}
result [expr {$other_net == 0}] spare_pins \
  "$other_net of $pin_count signal pins on another net; $renamed scan inputs on a new net from the same scan source"

if {$failures > 0} {
  puts "SPARE CHECK FAILED: $failures items"
  exit 1
}
puts "SPARE CHECK PASSED"
