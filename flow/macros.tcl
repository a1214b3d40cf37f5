# SRAM placement: facing pairs around pin channels, columns beside vertical routing channels

source [file join [file dirname [info script]] floorplan_plan.tcl]

# Core edges and the notch corner, as snapped by the floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_low_x [$block dbuToMicrons [$core xMin]]
set core_low_y [$block dbuToMicrons [$core yMin]]
set core_high_x [$block dbuToMicrons [$core xMax]]
set core_high_y [$block dbuToMicrons [$core yMax]]
set core_notch_x $core_high_x
set core_notch_y $core_high_y
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [$block dbuToMicrons [$point getX]]
  set y [$block dbuToMicrons [$point getY]]
  if {$y == $core_low_y && $x < $core_notch_x} { set core_notch_x $x }
  if {$x == $core_low_x && $y < $core_notch_y} { set core_notch_y $y }
}

# Find each macro by master and by the unit and role words of its instance path
set macros [dict create]
set orientations [dict create]
set width [dict create]
set height [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set found ""
  foreach {role master_name pattern orientation} $macro_plan {
    if {[$master getName] eq $master_name && [regexp $pattern [$inst getName]]} { set found $role }
  }
  if {$found eq "" || [dict exists $macros $found]} {
    utl::error FLW 901 "Macro [$inst getName] ([$master getName]) matches no free role of the floorplan."
  }
  dict set macros $found [$inst getName]
  dict set width $found [expr {[$master getWidth] / 1000.0}]
  dict set height $found [expr {[$master getHeight] / 1000.0}]
}
foreach {role master_name pattern orientation} $macro_plan {
  if {![dict exists $macros $role]} { utl::error FLW 902 "No instance of $master_name for $role." }
  dict set orientations $role $orientation
}

# Places a macro and returns its lower-left x after place_macro has snapped it
proc ::wdb_place {role x y} {
  upvar macros macros orientations orientations block block
  place_macro -macro_name [dict get $macros $role] -location [list $x $y] \
    -orientation [dict get $orientations $role]
  return [$block dbuToMicrons [[[$block findInst [dict get $macros $role]] getBBox] xMin]]
}

# Image banks: east column, against the east routing channel.
# Bank 2 (pins up) sits on the south edge, banks 3 and 0 abut back to back,
# and bank 1 (pins down) faces bank 0 across the second lane channel.
# Columns are set on whole microns, because place_macro snaps a macro up to 0.5 um east.
set bank_height [dict get $height bank_0]
set bank_x [expr {floor($core_high_x - $routing_channel - [dict get $width bank_0] - 0.5)}]
set y $core_low_y
set bank_x [wdb_place bank_2 $bank_x $y]
set y [expr {$y + $bank_height + $pin_channel}]
wdb_place bank_3 $bank_x $y
set y [expr {$y + $bank_height + $back_gap}]
wdb_place bank_0 $bank_x $y
set y [expr {$y + $bank_height + $pin_channel}]
wdb_place bank_1 $bank_x $y

# Record buffers: the next column west, across the column channel, overhanging the notch and starting above it.
# A low faces B low and A high faces B high, and the two pairs abut back to back.
set buffer_height [dict get $height buffer_a_low]
set buffer_x [expr {floor($bank_x - $column_channel - [dict get $width buffer_a_low] - 0.5)}]
set y [expr {$core_high_y - $buffer_height}]
set buffer_x [wdb_place buffer_a_low $buffer_x $y]
set y [expr {$y - $pin_channel - $buffer_height}]
wdb_place buffer_b_low $buffer_x $y
set y [expr {$y - $back_gap - $buffer_height}]
wdb_place buffer_a_high $buffer_x $y
set y [expr {$y - $pin_channel - $buffer_height}]
wdb_place buffer_b_high $buffer_x $y
if {$y < $core_notch_y + $pin_channel} {
  utl::error FLW 903 "The buffer column reaches down to $y um and leaves no pin channel above the notch."
}

# Mask SRAM: north-west corner, pins down towards the capture logic
set mask_x $core_low_x
set mask_y [expr {$core_high_y - [dict get $height mask_sram]}]
if {$mask_x + [dict get $width mask_sram] + $routing_channel > $buffer_x} {
  utl::error FLW 904 "The capture column is narrower than the mask SRAM and its routing channel."
}
wdb_place mask_sram $mask_x $mask_y

# Extrema SRAM: south edge east of the notch, pins up
wdb_place extrema_sram [expr {ceil($core_notch_x + $routing_channel)}] $core_low_y

dict for {role name} $macros {
  [$block findInst $name] setPlacementStatus FIRM
}
