# Static IR drop per rail on the final layout, with the M9 pins as sources
#
# openroad -exit scripts/ir_check.tcl with CHECK_DB, CHECK_POWER (a table of instance and total
# watts) and IR_LIMIT_PCT set

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set limit_pct $::env(IR_LIMIT_PCT)
set supply 0.7

# Sheet resistance from the platform's wire resistance per um at each layer's minimum width.
# The platform gives M8 and M9 none, so the extraction rules' 8.4 and 8.9 ohm/um stand in.
set per_um {M1 0.0704175 M2 0.0462311 M3 0.0363251 M4 0.0203083 M5 0.0193005
  M6 0.0118619 M7 0.0125311 M8 0.0084 M9 0.0089}
dict for {layer kohm} $per_um {
  set routing [$tech findLayer $layer]
  $routing setResistance [expr {1000.0 * $kohm * [$routing getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach {via kohm} {V1 0.0172 V2 0.0172 V3 0.0172 V4 0.0118 V5 0.0118 V6 0.0082 V7 0.0082 V8 0.0063} {
  [$tech findLayer $via] setResistance [expr {1000.0 * $kohm}]
}

# Instance power of the workload
set handle [open $::env(CHECK_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(CHECK_POWER): expected a header from instance to total_w, read '$header'"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle
set annotated 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr annotated
    dict unset watts $name
  }
}
if {[dict size $watts]} {
  error "[dict size $watts] instances of the power table are not in the layout, such as [lindex [dict keys $watts] 0]"
}
puts [format "power: %d instances, %.2f mW" $annotated [expr {1e3 * $total}]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The analysis feeds a net at its pins, so each net's M9 pins become one pin of all its straps
set status 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set sources {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend sources [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if {![llength $sources]} {
    error "$net_name has no pins"
  }
  set source_pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source $sources {
    odb::dbBox_create $source_pin {*}$source
  }
  $source_pin setPlacementStatus FIRM

  set voltages $::env(CHECKS_DIR)/ir_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst drop on the SRAMs and on the standard cells
  set worst [dict create]
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set group [expr {[string match *_ram.u_macro $instance] ? $instance : "standard cells"}]
    if {![dict exists $worst $group] || $drop > [dict get $worst $group]} {
      dict set worst $group $drop
    }
  }
  close $handle
  if {![dict size $worst]} {
    error "no node voltages in $voltages"
  }
  set peak 0.0
  foreach group [lsort [dict keys $worst]] {
    set drop [dict get $worst $group]
    puts [format "%s %-32s %6.2f mV %5.2f %%" $net_name $group [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
    set peak [expr {max($peak, $drop)}]
  }
  set pct [expr {100.0 * $peak / $supply}]
  if {$pct > $limit_pct} {
    puts [format "IR DROP FAIL: %s %.2f%% above the limit of %s%%" $net_name $pct $limit_pct]
    set status 1
  } else {
    puts [format "IR DROP PASS: %s %.2f%% (limit %s%%)" $net_name $pct $limit_pct]
  }
}
exit $status
