# Rows: cut under the SRAMs with a keep-out around each
source [file join [file dirname [info script]] floorplan_plan.tcl]
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
