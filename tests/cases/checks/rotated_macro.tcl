# Copy of a placed database with one R0 macro turned to R180 in place

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set macro $inst
    break
  }
}
if {![info exists macro]} {
  error "no macro in R0"
}

# Same footprint, so the halo and the cells around it stay as they were
set box [$macro getBBox]
set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [lindex $before 0] [lindex $before 1]
$macro setPlacementStatus $status
set box [$macro getBBox]
if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
  error "[$macro getName] moved while turning"
}
puts "[$macro getName]: R0 to R180 at [lindex $before 0] [lindex $before 1]"
write_db $::env(BAD_DB)
