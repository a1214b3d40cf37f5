# Repair on the routed layout: hold, slew and capacitance, timed on extracted parasitics
#
# Runs through ORFS's "run" target between detailed routing and fill, in rounds of two sessions.
# With ECO_STEP=extract it extracts ECO_INPUT with the platform's rules and writes its SPEF. With
# ECO_STEP=repair it reads ECO_INPUT and that SPEF, repairs what they show at both corners, legalizes
# only the cells that were added or resized, reroutes only the nets whose pins changed, and writes
# ECO_OUTPUT. Extraction reorders the wires of the database that it reads, and the detailed router
# then rejects them (DRT-1010), so the repair session does not extract. A second round sees what the
# previous one's new wires did: cells added without wires are timed on wire-load estimates, so a
# hold buffer that then drives a long wire shows its slew only in the next extraction.
# Placement estimates before routing do not see the detours around the SRAMs, so hold into the SRAM
# data pins and the slew of nets that pass the SRAM stack are judged here on the routed wires.
utl::set_metrics_stage "routeeco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
foreach name {ECO_STEP ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} { error "ECO: $name is not set." }
}
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].spef
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]
# Sign-off times the slow corner at maximum RC, 12% over the nominal extraction used here; the
# layout of c7297d4 read +0.063 ns here and -0.118 ns at sign-off. The base aims at +0.50 ns at
# sign-off, so its repair sizes up to a margin of 0.65 ns here: with 0.2 ns, R12's input path
# from sample_valid to the S1 clock gate kept a buf_1 driving seven loads and ended at +0.475 ns.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.65}]
# The first hold pass keeps the setup floor of the tree stage (flow/post_cts.tcl), so that hold
# delay goes on the late registers' branches rather than on a segment that setup-critical loads share.
set hold_setup_floor [expr {[info exists ::env(ECO_HOLD_SETUP_FLOOR)] ? $::env(ECO_HOLD_SETUP_FLOOR) : 0.7}]

proc ::wdb_eco_report {label} {
  puts "ECO $label: worst slack over the corners"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay min -group_path_count 12 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "ECO $label slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count], fanout violations [sta::max_fanout_violation_count]"
}

# Nets whose wire has a segment that is neither horizontal nor vertical, junctions followed
proc ::wdb_skewed_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set points [dict create]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {$previous ne "" && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
          lappend found $net
          break
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set id [$decoder getJunctionValue]
        set previous [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
      } elseif {$op == $odb::dbWireDecoder_PATH} {
        set previous ""
      }
    }
  }
  return $found
}
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}
read_spef $spef
::wdb_eco_report before

# Instances and their places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# No repair buffer of the smallest size: its wire is estimated without the detour round an SRAM,
# and in R5 a fanout buffer of that size then drove 1.49 ns of slew across buffer B high.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Every net that the edits below create or change is routed again at the end
source $::env(WDB_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Slew on the extracted wires
# repair_design times a net that it has changed on estimates, which do not see a detour round the
# SRAMs, so it leaves some long nets over the limit. Here the driver of each such net is made
# stronger while the extraction is still in force: a buffer or inverter is upsized, and any other
# driver gets a strong buffer beside it.
set slew_report $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)]_slew.rpt
# Sign-off times the slow corner at 12% more wire capacitance, so nets are taken from 0.9 of the limit.
set_max_transition 0.9 [current_design]
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators -digits 3
sta::redirect_file_end
set_max_transition 1.0 [current_design]
set slew_nets [dict create]
set file [open $slew_report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
  if {[string first / $pin] < 0} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} { error "ECO: the slew pin $pin matches [llength $found] pins." }
    set net [[sta::sta_to_db_pin $found] getNet]
  }
  if {$net ne "NULL" && ![$net isSpecial]} { dict set slew_nets [$net getName] $net }
}
close $file

# The SRAM input pins keep their views' own limit (0.5952 ns at the slow corner), which the design's
# limit above does not tighten, so they are held to 0.9 of it here. On R10's first layout a placement
# buffer drove two record buffer data pins across the SRAM stack at 0.557 ns here and 0.618 ns at
# sign-off.
set sram_slew_limit [expr {0.9 * 0.5952}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "ECO: the SRAM pin [$inst getName]/[[$iterm getMTerm] getName] matches [llength $pin] pins." }
    if {[get_property $pin slew_max] > $sram_slew_limit} { dict set slew_nets [$net getName] $net }
  }
}
set strengthened 0
dict for {name net} $slew_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
    replace_cell [get_cells [$inst getName]] sg13g2_${kind}_[expr {$size < 8 ? 8 : 16}]
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name slew_buffer_[$net getId] -net_name slew_net_[$net getId]
  }
  incr strengthened
}
puts "ECO nets over the slew limit on extracted wires: [dict size $slew_nets], drivers strengthened: $strengthened"

# A buffer at each port that switches. Scan stitching wires the scan inputs after the flow has
# buffered the ports, and a repair that removes a buffer can leave a port driving logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk reg_clk}} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && ![$iterm isOutputSignal] == ([$bterm getIoType] eq "INPUT")} {
      set buffered 1
    }
  }
  if {$buffered} continue
  set box [$bterm getBBox]
  set id [$bterm getId]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name port_buffer_$id -net_name port_net_$id
  puts "ECO buffer added at port [$bterm getName]"
}

# Port nets stay as they are, so that the repair works behind the port buffers.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend port_nets $net
}
puts "ECO port nets held: [llength $port_nets]"

# Nets that a repair changes are timed on placement estimates until the next extraction. The
# source must be set before each repair: repair_timing switches to routed parasitics whenever no
# net lacks a wire, and a later repair then builds its buffer trees from global routes, which this
# session holds only for the nets that it has routed itself (RSZ-0074 on net10027 in the third
# round of R6, after a first pass that had changed nothing, and on _06310_ in the first hold pass
# of trial B).
est::set_parasitics_src placement
repair_design -slew_margin 25 -cap_margin 20
# Setup is repaired by sizing, pin swaps and cloning only. Rebuffering here builds its trees from
# global routes, and in trial B's second round it stopped on a net of the capture loop whose route
# this session did not hold (RSZ-0074 on _06310_).
est::set_parasitics_src placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering
est::set_parasitics_src placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor
est::set_parasitics_src placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold buffers are weak: mend the slew that they leave on long wires
est::set_parasitics_src placement
repair_design -slew_margin 25 -cap_margin 20

foreach net $port_nets { $net setDoNotTouch 0 }

# A diode beside each SRAM pin that the repair moved to a new net (flow/sram_diodes.tcl)
source $::env(WDB_ROOT)/flow/sram_diodes.tcl
::wdb_sram_diodes

# Legalize only what the repair added, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO instances added or changed by the repair: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Nets whose pins were added, moved or changed lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "ECO nets to route again: $rerouted"
# A wire that the detailed router cannot read back would stop it at the end: route such nets again too.
set skewed [::wdb_skewed_nets]
puts "ECO nets whose wires the router cannot read back: [llength $skewed]"
foreach net $skewed { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
detailed_route {*}$route_args
# Antenna repair as the flow's detailed-route stage does it, with diodes and another routing pass
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]-failed.odb
  error "ECO: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
