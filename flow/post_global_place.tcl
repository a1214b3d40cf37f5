# After global placement: spare clusters, then the scan chains, which take the spare flops too
source $::env(WDB_ROOT)/flow/spares.tcl
source $::env(WDB_ROOT)/flow/scan_stitch.tcl
