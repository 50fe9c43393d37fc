# Site search for ECO cells on a filled, routed database. Every cell that was placed before
# stays where it is. A new cell goes to the free span nearest its target, where free means
# empty or covered by filler only, and the filler under it is removed.

proc eco_is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Row segments as {y orient x site_width site_count height}, the segments of each row height,
# the occupied site ranges of each segment and the fillers of each row height
proc eco_occupancy {block skip} {
  global eco_segments eco_levels eco_taken eco_fillers
  set eco_segments {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend eco_segments [list $y [$row getOrient] $x [$site getWidth] [$row getSiteCount] [$site getHeight]]
  }
  set eco_levels [dict create]
  set index 0
  foreach segment $eco_segments {
    dict lappend eco_levels [lindex $segment 0] $index
    incr index
  }

  set blocked {}
  set eco_fillers [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[eco_is_filler $inst]} {
      dict lappend eco_fillers [$box yMin] $inst
      continue
    }
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend blocked [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Exclusive regions hold their own group's cells only
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Blocked boxes by the row heights they cover
  set height [lindex $eco_segments 0 5]
  set by_level [dict create]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    dict for {y indices} $eco_levels {
      if {$y1 > $y && $y0 < $y + $height} {
        dict lappend by_level $y $box
      }
    }
  }
  set eco_taken [dict create]
  set index 0
  foreach segment $eco_segments {
    lassign $segment y orient x site_width count
    set ranges {}
    if {[dict exists $by_level $y]} {
      foreach box [dict get $by_level $y] {
        lassign $box x0 y0 x1 y1
        set first [expr {max(0, ($x0 - $x) / $site_width)}]
        set last [expr {min($count, ($x1 - $x + $site_width - 1) / $site_width)}]
        if {$last > $first} {
          lappend ranges [list $first $last]
        }
      }
    }
    dict set eco_taken $index [lsort -integer -index 0 $ranges]
    incr index
  }
}

# Nearest free span of a cell's width in sites to (x, y): {segment site}
proc eco_find_site {x y sites} {
  global eco_segments eco_levels eco_taken
  set best ""
  set best_cost 0
  foreach level [lsort -integer [dict keys $eco_levels]] {
    lappend levels [list [expr {abs($level - $y)}] $level]
  }
  foreach item [lsort -integer -index 0 $levels] {
    lassign $item dy level
    if {$best ne "" && $dy >= $best_cost} {
      break
    }
    foreach index [dict get $eco_levels $level] {
      lassign [lindex $eco_segments $index] row_y orient row_x site_width count
      set want [expr {int(round(double($x - $row_x) / $site_width))}]
      set start 0
      foreach range [concat [dict get $eco_taken $index] [list [list $count $count]]] {
        lassign $range first last
        if {$first - $start >= $sites} {
          set site [expr {min(max($want, $start), $first - $sites)}]
          set cost [expr {abs($row_x + $site * $site_width - $x) + $dy}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $index $site]
            set best_cost $cost
          }
        }
        set start [expr {max($start, $last)}]
      }
    }
  }
  if {$best eq ""} {
    error "no free span of $sites sites for an ECO cell"
  }
  return $best
}

# Places one cell on its span and removes the filler under it. The names of the removed
# fillers collect in eco_removed_fillers.
set eco_removed_fillers {}
proc eco_place {inst x y} {
  global eco_segments eco_taken eco_fillers eco_removed_fillers
  set master [$inst getMaster]
  set site_width [lindex $eco_segments 0 3]
  set sites [expr {([$master getWidth] + $site_width - 1) / $site_width}]
  lassign [eco_find_site $x $y $sites] index site
  lassign [lindex $eco_segments $index] row_y orient row_x site_width count
  set x0 [expr {$row_x + $site * $site_width}]
  set x1 [expr {$x0 + $sites * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus PLACED
  dict set eco_taken $index [lsort -integer -index 0 \
    [concat [dict get $eco_taken $index] [list [list $site [expr {$site + $sites}]]]]]

  set kept {}
  if {[dict exists $eco_fillers $row_y]} {
    foreach filler [dict get $eco_fillers $row_y] {
      set box [$filler getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        lappend kept $filler
        continue
      }
      lappend eco_removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    }
    dict set eco_fillers $row_y $kept
  }
}

# Target of a new cell: the mean of the placed pins on its signal nets, clock and scan aside
proc eco_target {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Hold buffers in front of the given pins (escaped names, INSTANCE/PIN) whose hold slack is
# under the aim (ps), one round at a time, with the parasitics estimated again by the given
# command after each round. Each buffer goes on a free site by its load. Returns the buffers.
proc eco_hold_buffers {block pins aim buffer_cell estimate {rounds 4}} {
  set buffers {}
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach pin_name $pins {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack ne "INF" && $slack < $aim} {
        lappend short $pin_name
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin_name $short {
      set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $buffer_cell \
        -buffer_name eco_hold_buffer_ -net_name eco_hold_net_]
      set inst [sta::sta_to_db_inst $buffer]
      set box [[$block findInst [file dirname $pin_name]] getBBox]
      eco_place $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend buffers $inst
    }
    {*}$estimate
  }
  return $buffers
}
