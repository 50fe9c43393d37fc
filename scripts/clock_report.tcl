# Clock insertion delay, skew and clock-tree slew of a database with a built tree, one mode and corner a run

source flow/config.tcl

set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures {}

proc fail {message} {
  global mode corner
  puts "CLOCK REPORT FAIL ($mode $corner): $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/msdd_slice.$mode.sdc"}]
if {![file exists $sdc]} {
  fail "no constraints $sdc for mode $mode"
}
if {$corner ni {SS FF}} {
  fail "corner must be SS or FF"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
suppress_message STA 1212

# Liberty for every threshold flavour in the database
set masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict set masters $name 1
  }
}
set flavours {}
foreach name [dict keys $masters] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
  }
}
foreach lib [corner_libs $corner [dict keys $flavours]] {
  if {![file exists $lib]} {
    set lib $platform_dir/lib/NLDM/[file tail $lib].gz
  }
  read_liberty $lib
}
foreach name [dict keys $masters] {
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    fail "no $corner Liberty for $name"
  }
}

# Clock-path slew limits, collected while the SDC is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set positional {}
    foreach word $args {
      if {$word ni {-clock_path -data_path -rise -fall}} {
        lappend positional $word
      }
    }
    lassign $positional limit objects
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        dict set clock_path_limits [get_name $object] $limit
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every
# register behind a gate would lose its clock. scan_en selects no clock path in this design,
# so its case analysis is lifted before the tree is measured.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  # Clock wires are estimated on M5, as in the tree stage
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc driver_pin {inst} {
  set iterator [$inst pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# Edge at which a register or macro acts, from its Liberty arcs, cached by cell
proc active_edge {cell port} {
  global active_edges
  set key "[$cell name]/$port"
  if {[info exists active_edges($key)]} {
    return $active_edges($key)
  }
  set edge ""
  foreach role {{Reg Clk to Q} {Latch En to Q} setup} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq $role && [[$arc_set from] name] eq $port} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    if {$edge ne ""} {
      break
    }
  }
  set active_edges($key) $edge
  return $edge
}

proc stats {values} {
  if {![llength $values]} {
    return {- - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

set fallback_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : ""}]

# Skew and insertion delay over the register and macro clock pins of each clock
foreach variable {CLOCK_SKEW_LIMIT_PS CLOCK_LATENCY_LIMIT_PS} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    fail "$variable is not set to a number"
  }
}
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set latency_limit $::env(CLOCK_LATENCY_LIMIT_PS)

# The tree stage clusters 10 sinks on a leaf, so a clock net with more than 40 loads has not
# been built.
set fanout_limit [expr {[info exists ::env(CLOCK_TREE_MAX_FANOUT)] ? $::env(CLOCK_TREE_MAX_FANOUT) : 40}]

puts "clock report: mode $mode, corner $corner, $database, parasitics $parasitics"
puts "latency is the late arrival at each register clock pin, with the SDC's derates (ps)"
puts ""
puts [format "%-9s %9s %7s %7s %5s %8s %8s %8s %7s %10s %7s" \
  clock registers macros buffers gates "lat min" "lat mean" "lat max" skew "worst slew" limit]

foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]

  # Walk the tree from the clock port through repeaters and clock gates
  set tree_pins {}
  set sinks {}
  set buffers 0
  set gates 0
  set other_loads {}
  set widest_net ""
  set widest_fanout 0
  set queue {}
  foreach source [$clock sources] {
    lappend queue [list $source 0]
    lappend tree_pins $source
  }
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver inverted
    set net [pin_net $driver]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set loads [sta::net_load_pins $net]
    if {[llength $loads] > $widest_fanout} {
      set widest_fanout [llength $loads]
      set widest_net [get_full_name $net]
    }
    foreach load $loads {
      lappend tree_pins $load
      if {[$load is_top_level_port]} {
        lappend other_loads [get_full_name $load]
        continue
      }
      set inst [$load instance]
      set cell [$inst liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set output [driver_pin $inst]
        lappend tree_pins $output
        lappend queue [list $output [expr {$inverted ^ [$cell is_inverter]}]]
        incr buffers
      } elseif {[string match ICG* [$cell name]] && [$load port_name] eq "CLK"} {
        set output [$inst find_pin GCLK]
        lappend tree_pins $output
        lappend queue [list $output $inverted]
        incr gates
      } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend sinks [list $load $inverted 1]
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks [list $load $inverted 0]
      } else {
        lappend other_loads [get_full_name $load]
      }
    }
  }

  # Latency at each sink's active edge
  set register_latency {}
  set macro_latency {}
  set sink_slews {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink pin inverted macro
    set edge [active_edge [[$pin instance] liberty_cell] [$pin port_name]]
    if {$edge eq ""} {
      lappend failures "$name: no clock edge found for [get_full_name $pin]"
      continue
    }
    set source_edge [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set latency [expr {$arrival - [sta::time_sta_ui [$clock time $source_edge]]}]
    if {$macro} {
      lappend macro_latency $latency
    } else {
      lappend register_latency $latency
    }
    lappend sink_slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }

  # Slew limit: the SDC's clock-path limit over the whole tree, else the fallback at clock pins
  if {[dict exists $clock_path_limits $name]} {
    set limit [dict get $clock_path_limits $name]
    set limit_source "set_max_transition -clock_path, every tree pin"
    set checked {}
    foreach pin [lsort -unique $tree_pins] {
      lappend checked [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  } elseif {$fallback_limit ne ""} {
    set limit $fallback_limit
    set limit_source "CLOCK_SLEW_LIMIT_PS, register and macro clock pins"
    set checked $sink_slews
  } else {
    set limit ""
    set checked $sink_slews
  }
  set checked [lsort -real -decreasing -index 1 $checked]
  set worst [expr {[llength $checked] ? [format %.1f [lindex $checked 0 1]] : "-"}]

  lassign [stats $register_latency] low mean high skew
  puts [format "%-9s %9d %7d %7d %5d %8s %8s %8s %7s %10s %7s" $name [llength $register_latency] \
    [llength $macro_latency] $buffers $gates $low $mean $high $skew $worst [expr {$limit eq "" ? "-" : $limit}]]
  if {[llength $macro_latency]} {
    lassign [stats $macro_latency] low mean high skew
    puts [format "%-9s macro clock pins: latency %s to %s, mean %s" "" $low $high $mean]
  }
  if {$limit ne ""} {
    puts [format "%-9s slew limit %s ps (%s)" "" $limit $limit_source]
  }
  puts [format "%-9s widest clock net %s, %d loads" "" $widest_net $widest_fanout]
  if {[llength $other_loads]} {
    puts [format "%-9s also reaches %d pins that are not clock pins, first %s" "" [llength $other_loads] [lindex $other_loads 0]]
  }

  # Verdicts for this clock
  if {![llength $sinks]} {
    lappend failures "$name reaches no register"
  }
  if {[llength $unclocked]} {
    lappend failures "$name: [llength $unclocked] sinks have no clock arrival, first [lindex $unclocked 0]"
  }
  if {$buffers == 0} {
    lappend failures "$name has no buffer between its port and its [llength $sinks] sinks: no clock tree is built"
  }
  if {$widest_fanout > $fanout_limit} {
    lappend failures "$name: net $widest_net drives $widest_fanout pins, more than $fanout_limit, so the tree is not built there"
  }
  set all_latency [concat $register_latency $macro_latency]
  if {[llength $all_latency]} {
    lassign [stats $all_latency] low mean high skew
    puts [format "%-9s skew %s ps (limit %s), latest arrival %s ps (limit %s), registers and macros" "" \
      $skew $skew_limit $high $latency_limit]
    if {$skew > $skew_limit} {
      lappend failures "$name: skew $skew ps above the limit of $skew_limit ps"
    }
    if {$high > $latency_limit} {
      lappend failures "$name: insertion delay $high ps above the limit of $latency_limit ps"
    }
  }
  if {$limit eq ""} {
    lappend failures "$name: no clock slew limit, neither set_max_transition -clock_path nor CLOCK_SLEW_LIMIT_PS"
  } else {
    set over {}
    foreach entry $checked {
      if {[lindex $entry 1] > $limit} {
        lappend over $entry
      }
    }
    if {[llength $over]} {
      lappend failures "$name: [llength $over] clock pins above the slew limit of $limit ps"
      foreach entry [lrange $over 0 9] {
        puts [format "%-9s   %-60s %8.1f ps" "" [lindex $entry 0] [lindex $entry 1]]
      }
    }
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK REPORT FAIL ($mode $corner): $failure"
  }
  exit 1
}
puts "CLOCK REPORT PASS ($mode $corner)"
