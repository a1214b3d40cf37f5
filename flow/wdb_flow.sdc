# Flow constraints: the functional mode with test_mode and scan_en left free
set ::wdb_test_free 1
source $::env(WDB_ROOT)/constraints/wdb_func.sdc
