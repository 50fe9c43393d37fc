# Copy of a database with a built clock tree, one ring_clk leaf buffer swapped to HB1xp67

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Leaf buffers of the ring_clk tree
# The fault goes on ring_clk because its tree is far inside the slew limit, so its failure
# line cannot be confused with slew trouble that the clk tree may already have.
set pending [list [[$block findBTerm ring_clk] getNet]]
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      incr sinks
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks && $driver ne "NULL"} {
    lappend leaves [list [$driver getInst] $sinks]
  }
}
if {![llength $leaves]} {
  error "no buffer found in the ring_clk tree"
}

# Weakest buffer on the leaf with the most sinks
lassign [lindex [lsort -integer -decreasing -index 1 $leaves] 0] buffer sinks
regexp {_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> flavour
set weak [$db findMaster HB1xp67_ASAP7_75t_$flavour]
puts "[$buffer getName]: [[$buffer getMaster] getName] to [$weak getName], $sinks sinks"
if {![$buffer swapMaster $weak]} {
  error "cannot swap [$buffer getName] to [$weak getName]"
}
write_db $::env(BAD_DB)
