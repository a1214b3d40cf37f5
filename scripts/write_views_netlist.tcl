# Final netlist without physical-only cells

if {[llength $argv] < 3} {
  puts "Error: usage: tclsh write_views_netlist.tcl INPUT OUTPUT CELL_LEF..."
  exit 1
}
set argv [lassign $argv input_file output_file]

# Masters with no logic function, by their LEF class
set physical_classes {{CORE SPACER} {CORE ANTENNACELL} {CORE WELLTAP} {ENDCAP *} {COVER *} {PAD SPACER}}
set physical {}
foreach lef_file $argv {
  set lef [open $lef_file]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
      foreach pattern $physical_classes {
        if {[string match $pattern $class]} { lappend physical $master }
      }
    }
  }
  close $lef
}
if {[llength $physical] == 0} {
  puts "Error: no physical-only master in $argv"
  exit 1
}
puts "Physical-only masters: [lsort $physical]"

# Instance statements of those masters are dropped whole, up to their semicolon.
set input [open $input_file]
set output [open $output_file.tmp w]
set removed {}
set skipping 0
while {[gets $input line] >= 0} {
  if {!$skipping && [regexp {^\s*(\S+)\s} $line -> master] && $master in $physical} {
    dict incr removed $master
    set skipping 1
  }
  if {$skipping} {
    if {[string match "*;" [string trimright $line]]} { set skipping 0 }
    continue
  }
  puts $output $line
}
close $input
close $output
file rename -force $output_file.tmp $output_file
puts "Removed [tcl::mathop::+ 0 {*}[dict values $removed]] instances: [expr {[dict size $removed] ? $removed : "none"}]"
