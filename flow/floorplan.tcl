# Pin placement on the notched outline, by interface

source [file join [file dirname [info script]] outline.tcl]

# Spreads pins evenly along one edge, from the first coordinate to the second. An edge is
# {axis coordinate inward}. The pin is drawn just inside the outline: place_pin's
# -force_to_die_boundary would push notch pins onto the bounding box, outside the notched die.
# Each pin is centred on a routing track of its layer, which also keeps its shape on the
# manufacturing grid (tracks.tcl: Metal2 every 0.48 um in x, Metal3 every 0.42 um in y).
proc ::wdb_place_edge {names layer edge from to} {
  lassign $edge axis coordinate inward
  set depth 0.60
  set pitch [dict get {Metal2 0.48 Metal3 0.42} $layer]
  set inside [expr {$coordinate + $inward * $depth / 2}]
  set step [expr {($to - $from) / ([llength $names] + 1.0)}]
  set exact [expr {$from + $step}]
  foreach name $names {
    set position [format %.3f [expr {round($exact / $pitch) * $pitch}]]
    if {$axis eq "x"} {
      set location [list $inside $position]
      set size [list $depth 0.30]
    } else {
      set location [list $position $inside]
      set size [list 0.30 $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set exact [expr {$exact + $step}]
  }
}

# Ports of one interface found in the netlist: a scalar, or a bus in bit order, lowest first
proc ::wdb_bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} { utl::error FLW 905 "No port $name in the netlist." }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set west_edge {x 0 1}
set east_edge [list x $die_width -1]
set north_edge [list y $die_height -1]
set notch_top_edge [list y $notch_height 1]
set notch_east_edge [list x $notch_width 1]
set middle [expr {$die_width / 2.0}]

# Sample bus, west edge above the notch
wdb_place_edge [concat [wdb_bus sample_valid] [wdb_bus sample_data]] Metal3 $west_edge \
  [expr {$notch_height + 20}] [expr {$die_height - 60}]

# Record start and capture flag on the notch edges, near its corner
wdb_place_edge record_start Metal2 $notch_top_edge [expr {$notch_width - 120}] [expr {$notch_width - 40}]
wdb_place_edge capture_flag Metal3 $notch_east_edge [expr {$notch_height - 120}] [expr {$notch_height - 40}]

# Register port and its clock, north edge west half
wdb_place_edge [concat reg_clk reg_rst_n reg_req reg_we [wdb_bus reg_addr] [wdb_bus reg_wdata] \
  reg_ack [wdb_bus reg_rdata]] Metal2 $north_edge 60 [expr {$middle - 80}]

# Core clock and reset, north middle, over the vertical channel between the record buffers and the
# image banks. The SRAMs block Metal1 to Metal4, so a clock pin above the buffer column sent the
# clock's first wire around the column; from the channel it runs straight down to the tree.
# The channel's centre follows macros.tcl: the bank column stands a routing channel in from the
# east core edge and the buffer column a column channel west of it.
source [file join [file dirname [info script]] floorplan_plan.tcl]
set bank_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / 1000.0}]
set bank_x [expr {floor($die_width - $core_margin - $routing_channel - $bank_width - 0.5)}]
set clock_channel [expr {$bank_x - $column_channel / 2.0}]
wdb_place_edge {core_rst_n core_clk} Metal2 $north_edge [expr {$clock_channel - 30}] [expr {$clock_channel + 15}]

# Readout stream, north edge east half, east of the clock channel
wdb_place_edge [concat rd_ready rd_valid rd_last [wdb_bus rd_data]] Metal2 $north_edge \
  [expr {$bank_x + 20}] [expr {$die_width - 60}]

# Test ports, east edge
wdb_place_edge [concat test_mode scan_en [wdb_bus scan_in] [wdb_bus scan_out]] Metal3 $east_edge \
  [expr {$die_height / 2.0 - 200}] [expr {$die_height / 2.0 + 200}]
