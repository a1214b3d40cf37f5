# Hand-off LEF against the die polygon, the netlist's ports and the chip's TopMetal2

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

proc finish {} {
  global failures
  if {$failures} {
    puts "LEF CHECK FAILED"
    exit 1
  }
  puts "LEF CHECK PASSED"
  exit 0
}

if {[llength $argv] != 2} {
  puts "FAIL setup: usage: tclsh check_lef.tcl LEF NETLIST"
  exit 1
}
lassign $argv lef_file netlist_file
foreach file [list $lef_file $netlist_file] {
  if {![file readable $file]} {
    puts "FAIL setup: $file does not exist or cannot be read"
    exit 1
  }
}

# Die polygon of the floorplan, in nm
set outline_script [file join [file dirname [info script]] .. flow outline.tcl]
if {[catch {exec tclsh $outline_script die} die_text]} {
  puts "FAIL setup: tclsh $outline_script die: $die_text"
  exit 1
}
proc min {args} { tcl::mathfunc::min {*}$args }
proc max {args} { tcl::mathfunc::max {*}$args }

proc nanometres {values} {
  lmap value $values { expr {round($value * 1000)} }
}
proc micrometres {values} {
  lmap value $values { regsub {\.?0+$} [format %.3f [expr {$value / 1000.0}]] "" }
}
proc point_text {points} {
  join [lmap point $points { string cat ( [join [micrometres $point] ,] ) }] " "
}
proc points {values} {
  set points {}
  foreach {x y} $values { lappend points [list $x $y] }
  return $points
}
set die_polygon [points [nanometres $die_text]]

# Counter-clockwise, from the lowest left corner, without a closing point
proc canonical {points} {
  if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
  set area 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
  }
  if {$area < 0} { set points [lreverse $points] }
  set first [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]] 0]
  set start [lsearch -exact $points $first]
  return [concat [lrange $points $start end] [lrange $points 0 [expr {$start - 1}]]]
}

# Notch: the bounding box corner that the polygon lacks, and the inner corner
proc notch_of {points} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set x_edges [list [lindex $xs 0] [lindex $xs end]]
  set y_edges [list [lindex $ys 0] [lindex $ys end]]
  set missing {}
  foreach x $x_edges {
    foreach y $y_edges {
      if {[list $x $y] ni $points} { lappend missing [list $x $y] }
    }
  }
  set inner {}
  foreach point $points {
    lassign $point x y
    if {$x ni $x_edges && $y ni $y_edges} { lappend inner $point }
  }
  if {[llength $missing] != 1 || [llength $inner] != 1} { return {} }
  lassign [lindex $missing 0] corner_x corner_y
  lassign [lindex $inner 0] inner_x inner_y
  return [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
    [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
}
set notch [notch_of $die_polygon]
if {$notch eq ""} {
  puts "FAIL setup: flow/outline.tcl gives no corner notch: $die_text"
  exit 1
}

# LEF, line by line. Every line must match one statement of its section.
set number {-?[0-9]+(?:\.[0-9]+)?}
set name {[^ ;]+}
set section top
set macros {}
set macro ""
set size {}
set pins {}
set shapes {}
set unparsed {}
set line_number 0
set input [open $lef_file]
while {[gets $input line] >= 0} {
  incr line_number
  set text [regsub -all {\s+} [string trim $line] " "]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  set parsed 1
  switch -- $section {
    top {
      if {[regexp "^(VERSION $number|BUSBITCHARS \"..\"|DIVIDERCHAR \".\") ;$" $text]} {
      } elseif {$text eq "UNITS"} {
        set section units
      } elseif {[regexp "^MACRO ($name)$" $text -> macro]} {
        lappend macros $macro
        set section macro
      } elseif {$text eq "END LIBRARY"} {
        set section done
      } else {
        set parsed 0
      }
    }
    units {
      if {[regexp "^DATABASE MICRONS $number ;$" $text]} {
      } elseif {$text eq "END UNITS"} {
        set section top
      } else {
        set parsed 0
      }
    }
    macro {
      if {[regexp "^(FOREIGN $name $number $number|CLASS \[A-Z \]+|ORIGIN 0 0|SYMMETRY \[XYR90 \]+) ;$" $text]} {
      } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width height]} {
        set size [nanometres [list $width $height]]
      } elseif {[regexp "^PIN ($name)$" $text -> pin]} {
        dict set pins $pin use SIGNAL
        set section pin
      } elseif {$text eq "OBS"} {
        set owner OBS
        set section shapes
      } elseif {$text eq "END $macro"} {
        set section top
      } else {
        set parsed 0
      }
    }
    pin {
      if {[regexp "^(DIRECTION|SHAPE) \[A-Z\]+ ;$" $text]} {
      } elseif {[regexp "^USE (\[A-Z\]+) ;$" $text -> use]} {
        dict set pins $pin use $use
      } elseif {$text eq "PORT"} {
        set owner $pin
        set section shapes
      } elseif {$text eq "END $pin"} {
        set section macro
      } else {
        set parsed 0
      }
    }
    shapes {
      if {[regexp "^LAYER ($name) ;$" $text -> layer]} {
      } elseif {[regexp "^(RECT|POLYGON)((?: $number)+) ;$" $text -> kind values]} {
        set count [llength $values]
        if {![info exists layer] || ($kind eq "RECT" && $count != 4) || ($kind eq "POLYGON" && ($count < 6 || $count % 2))} {
          set parsed 0
        } else {
          lappend shapes [list $owner $layer $kind [nanometres $values]]
        }
      } elseif {$text eq "END"} {
        unset -nocomplain layer
        set section [expr {$owner eq "OBS" ? "macro" : "pin"}]
      } else {
        set parsed 0
      }
    }
    done {
      set parsed 0
    }
  }
  if {!$parsed} { lappend unparsed "line $line_number: $text" }
}
close $input

if {$section ne "done"} { lappend unparsed "file ends in section $section, without END LIBRARY" }
result [expr {[llength $unparsed] == 0}] parse \
  [expr {[llength $unparsed] ? "[llength $unparsed] unparsed, first [lindex $unparsed 0]" : "$line_number lines of [file tail $lef_file]"}]
if {[llength $macros] != 1} {
  result 0 macro "[llength $macros] macros ($macros), one expected"
  finish
}

# Outline
set overlap [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $shapes OBS] OVERLAP]
set polygons [lsearch -all -inline -index 2 $overlap POLYGON]
if {[llength $polygons] != 1} {
  result 0 outline "[llength $polygons] polygons on OVERLAP in the obstructions of $macro, one expected"
} else {
  set lef_polygon [points [lindex $polygons 0 3]]
  set expected [canonical $die_polygon]
  set found [canonical $lef_polygon]
  set xs [lmap point $die_polygon { lindex $point 0 }]
  set ys [lmap point $die_polygon { lindex $point 1 }]
  set box [list [expr {[max {*}$xs] - [min {*}$xs]}] [expr {[max {*}$ys] - [min {*}$ys]}]]
  if {$found ne $expected} {
    result 0 outline "OVERLAP polygon [point_text $found] differs from the die polygon [point_text $expected] um"
  } elseif {$size ne $box} {
    result 0 outline "SIZE [join [micrometres $size] { BY }] differs from the die bounding box [join [micrometres $box] { BY }] um"
  } else {
    result 1 outline "OVERLAP polygon [point_text $found] is the die polygon, SIZE [join [micrometres $size] { BY }] um"
  }
}

# Notch
lassign $notch notch_x_low notch_y_low notch_x_high notch_y_high
set inside {}
foreach shape $shapes {
  lassign $shape owner layer kind values
  if {$owner eq "OBS" && $layer eq "OVERLAP"} continue
  set xs [lmap {x y} $values { set x }]
  set ys [lmap {x y} $values { set y }]
  if {[min $notch_x_high [max {*}$xs]] > [max $notch_x_low [min {*}$xs]]
      && [min $notch_y_high [max {*}$ys]] > [max $notch_y_low [min {*}$ys]]} {
    lappend inside $shape
  }
}
set notch_text "([join [micrometres [lrange $notch 0 1]] ,]) to ([join [micrometres [lrange $notch 2 3]] ,]) um"
if {[llength $inside]} {
  lassign [lindex $inside 0] owner layer kind values
  result 0 notch "[llength $inside] shapes inside the notch $notch_text, first $owner $layer $kind [micrometres $values]"
} else {
  result 1 notch "no obstruction or pin shape inside the notch $notch_text"
}

# Netlist ports, bit by bit
set input [open $netlist_file]
set netlist [read $input]
close $input
set header_start -1
foreach {match module} [regexp -all -inline -line {^\s*module\s+([^\s(]+)\s*\(} $netlist] {
  if {$module eq $macro} { set header_start [string first $match $netlist] }
}
set header_end [string first ";" $netlist [expr {max($header_start, 0)}]]
set body_end [string first "\nendmodule" $netlist [expr {max($header_end, 0)}]]
if {$header_start < 0 || $header_end < 0 || $body_end < 0} {
  result 0 pins "no module $macro in [file tail $netlist_file]"
} else {
  set header [string range $netlist $header_start $header_end]
  regexp {\((.*)\)\s*;$} $header -> header
  set body [string range $netlist $header_end $body_end]
  set declared {}
  foreach {-> range msb lsb names} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);} $body] {
    foreach port [split $names ,] {
      set port [string trim $port]
      if {$range eq ""} {
        dict set declared $port [list $port]
        continue
      }
      set bits {}
      for {set bit [min $msb $lsb]} {$bit <= [max $msb $lsb]} {incr bit} {
        lappend bits "$port\[$bit\]"
      }
      dict set declared $port $bits
    }
  }
  set ports {}
  set undeclared {}
  foreach port [split $header ,] {
    set port [string trim $port]
    if {[dict exists $declared $port]} {
      lappend ports {*}[dict get $declared $port]
    } else {
      lappend undeclared $port
    }
  }
  set signal_pins {}
  set supply_pins {}
  dict for {pin fields} $pins {
    if {[dict get $fields use] in {POWER GROUND}} {
      lappend supply_pins $pin
    } else {
      lappend signal_pins $pin
    }
  }
  set missing {}
  foreach port $ports {
    if {$port ni $signal_pins} { lappend missing $port }
  }
  set extra {}
  foreach pin $signal_pins {
    if {$pin ni $ports} { lappend extra $pin }
  }
  if {[llength $undeclared] || [llength $ports] == 0} {
    result 0 pins "ports of module $macro without a declaration: $undeclared"
  } elseif {[llength $missing]} {
    result 0 pins "[llength $missing] ports without a pin: [join [lrange $missing 0 9] " "]"
  } elseif {[llength $extra]} {
    result 0 pins "[llength $extra] signal pins that are no port: [join [lrange $extra 0 9] " "]"
  } else {
    result 1 pins "[llength $ports] ports of [file tail $netlist_file] with a pin, supply pins $supply_pins"
  }
}

# TopMetal2 stays with the chip
set top_layers {TopVia2 TopMetal2}
set top_shapes {}
foreach shape $shapes {
  if {[lindex $shape 1] in $top_layers} { lappend top_shapes $shape }
}
if {[llength $top_shapes]} {
  lassign [lindex $top_shapes 0] owner layer kind values
  result 0 topmetal2 "[llength $top_shapes] shapes on [join $top_layers { or }], first $owner $layer $kind [micrometres $values]"
} else {
  result 1 topmetal2 "no shape on [join $top_layers { or }]"
}

finish
