# Instance centres by group, for the layout picture
#
# openroad -exit scripts/layout_dump.tcl with PICTURE_DB and PICTURE_DUMP set

read_db $::env(PICTURE_DB)

# Cells to mark, as glob patterns (an ECO's cells, for example)
set marks [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : {}}]
set block [ord::get_db_block]
set die [$block getDieArea]
set handle [open $::env(PICTURE_DUMP) w]
puts $handle "die [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]

  # Fill has no function and would hide the cells
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set marked 0
  foreach pattern $marks {
    if {[string match $pattern $name]} {
      set marked 1
    }
  }
  if {$marked} {
    set group mark
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } elseif {[regexp {^u_engine(\d)\.} $name -> lane]} {
    set group lane$lane
  } elseif {[string match u_passthrough.* $name] || [string match *pt_in* $name] || [string match *pt_out* $name]} {
    set group passthrough
  } elseif {[regexp {^u_(ring|scale_crossing|snapshot_crossing|ring_reset)\.} $name]} {
    set group ring
  } else {
    set group other
  }
  puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
