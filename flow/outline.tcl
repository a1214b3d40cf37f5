# Block outline: a 1.5:1 rectangle less a south-west notch

set core_width 2200.0
set aspect 1.5
set notch_width_fraction 0.35
set notch_height_fraction 0.40
set core_margin 10.0

# Derived outline, in um
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {round(100 * $die_width / $aspect) / 100.0}]
set notch_width [expr {round(100 * $notch_width_fraction * $die_width) / 100.0}]
set notch_height [expr {round(100 * $notch_height_fraction * $die_height) / 100.0}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Counter-clockwise from the notch's south-east corner
set die_polygon [list \
  $notch_width 0 $die_width 0 $die_width $die_height 0 $die_height 0 $notch_height $notch_width $notch_height]
set core_low_x $core_margin
set core_low_y $core_margin
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_width + $core_margin}]
set core_notch_y [expr {$notch_height + $core_margin}]
set core_polygon [list \
  $core_notch_x $core_low_y $core_high_x $core_low_y $core_high_x $core_high_y \
  $core_low_x $core_high_y $core_low_x $core_notch_y $core_notch_x $core_notch_y]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch -- [lindex $argv 0] {
    die {puts $die_polygon}
    core {puts $core_polygon}
    default {puts stderr "usage: outline.tcl die|core"; exit 1}
  }
}
