source flow/config.tcl
source flow/util.tcl
source flow/backend.tcl
source eco/eco_place.tcl
set_thread_count $threads
suppress_message STA 1212

set start [clock seconds]
proc elapsed {step} {
  global start
  puts "eco repair: $step done at [expr {[clock seconds] - $start}] s"
}

# Patched layout with its own extraction
read_db $build_dir/8_eco_patch.odb
read_corners
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc constraints/msdd_slice.func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_eco_patch.spef
}

proc timing_summary {} {
  return [list \
    setup [sta::worst_slack_cmd max] \
    hold [sta::worst_slack_cmd min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc write_timing {file} {
  write_report $file {
    foreach corner {SS FF} {
      utl::report "corner $corner"
      report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
      report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -through [get_pins eco_llr_negate_*/*] -group_path_count 3 -digits 1
    report_checks -path_delay min -through [get_pins eco_llr_negate_*/*] -group_path_count 3 -digits 1
  }
}

write_timing $report_dir/8_eco_before.txt
set before [timing_summary]
utl::report "before repair: $before"

# The same aims as the release's ECO stage
set setup_margin 5
set hold_margin 5
set needed [expr {[dict get $before setup] < $setup_margin * 1e-12 ||
                  [dict get $before hold] < $hold_margin * 1e-12 ||
                  [dict get $before slew] > 0 || [dict get $before capacitance] > 0}]
if {!$needed} {
  utl::report "no repair needed"
  write_db $build_dir/8_eco.odb
  exit
}

# Repair may add buffers and size its own cells only. Every cell of the patched layout keeps its
# master and place, and no buffer is removed.
set existing_names [dict create]
foreach inst [$block getInsts] {
  dict set existing_names [$inst getName] 1
}
set_dont_touch [get_cells -quiet *]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_vt_swap
elapsed "repair"

# New cells on free sites near where the repair put them
set added {}
set removed_fillers {}
foreach inst [$block getInsts] {
  if {[dict exists $existing_names [$inst getName]]} {
    continue
  }
  lappend added $inst
}
eco_occupancy $block [dict create {*}[concat {*}[lmap inst $added {list [$inst getName] 1}]]]
foreach inst $added {
  set box [$inst getBBox]
  lappend removed_fillers {*}[eco_place $inst [$box xMin] [$box yMin]]
}
global_connect
check_placement -verbose
elapsed "placement"

# Nets of the new cells are routed again
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
elapsed "detailed route"
set drc_count 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
  set handle [open $report_dir/8_eco_drc.rpt r]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
write_report $report_dir/8_eco_repair.txt {
  utl::report "repair cells added: [llength $added], fillers removed under them: [llength $removed_fillers]"
  utl::report "wires removed and routed again: $rerouted"
  utl::report "router DRC violations: $drc_count"
}
set handle [open $report_dir/eco_removed_fillers.txt a]
puts $handle [join $removed_fillers \n]
close $handle
write_db $build_dir/8_eco.odb
if {$drc_count > 0} {
  error "the ECO repair's detailed route leaves $drc_count DRC violations"
}
