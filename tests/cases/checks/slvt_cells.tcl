# Copy of a database with 30% of its standard cells swapped to their SLVT twins

read_db $::env(GOOD_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend cells $inst
  }
}

# Swap in netlist order until 30% of the cells are SLVT
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells have an SLVT twin"
}
puts "$swapped of [llength $cells] standard cells swapped to SLVT"
write_db $::env(BAD_DB)
