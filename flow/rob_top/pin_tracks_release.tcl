# PIN RUN TRACKS OPEN AGAIN
# The M7 obstructions of detail_route_layers.tcl served the router only
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
utl::info FLW 980 "pin tracks: $released M7 obstructions removed"
