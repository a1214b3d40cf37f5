# Final report
# The stock report deletes every routing obstruction before it writes the DEF. The database reserves
# the ones that initialize_floorplan draws over the notch and refuses to delete them, so they stay.
rename odb::dbObstruction_destroy ::wdb_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} { ::wdb_obstruction_destroy $obstruction }
}
