# Repair on the routed layout: hold, slew and capacitance, timed on extracted parasitics
#
# Runs through ORFS's "run" target between detailed routing and fill, in two sessions. With
# ECO_STEP=extract it extracts 5_2_route_pre_eco.odb with the platform's rules and writes its SPEF.
# With ECO_STEP=repair it reads that SPEF, repairs what it shows at both corners, legalizes only the
# cells that were added or resized, reroutes only the nets whose pins changed, and writes
# 5_2_route.odb for the fill stage. Extraction reorders the wires of the database that it reads, and
# the detailed router then rejects them (DRT-1010), so the repair session does not extract.
# Placement estimates before routing do not see the detours around the SRAMs, so hold into the SRAM
# data pins and the slew of nets that pass the SRAM stack are judged here on the routed wires.
utl::set_metrics_stage "routeeco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]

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
  write_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}
read_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
::wdb_eco_report before

# Instances and their places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin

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
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
