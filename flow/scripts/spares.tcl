# SPARE CELLS
# Clusters of spare gates for metal-only fixes, one in each cell of a grid
# over the core that holds rows, placed after the scan chains are stitched
# and locked. Inputs are tied low through tie cells of their own, outputs stay
# open, and every name starts with spare_. The logic spares and their tie
# nets are dont_touch, so that no repair buffers, resizes or removes them.
# A dont_touch flop stops the tree builder, so the spare flops are left free:
# their clock pins join the level's clk_dsp net and its tree.
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set mix $::env(SPARE_MIX)
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# CLOCK NET
# The net that clocks the most flops before the tree is clk_dsp's root
set clock_count [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr clock_count [$net getName]
  }
}
set clock_net ""
set most 0
dict for {name count} $clock_count {
  if {$count > $most} {
    set clock_net [$block findNet $name]
    set most $count
  }
}
if {$clock_net eq ""} {
  error "no clocked flop found for the spare flops"
}
puts "Spare flops join [$clock_net getName] ($most flops)"

# CLUSTER ROW
# One row segment holds a whole cluster: its cells side by side, then as
# many tie cells as the inputs need at the kit's fanout limit of 8
set cells {}
set inputs 0
set width 0
foreach {master_name count} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend cells $master
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
incr width [expr {$ties * [$tie_master getWidth]}]

# FREE SEGMENTS
# Fixed cells, blockages and earlier clusters block a row; the placer's cells
# do not, since detailed placement moves them off the clusters.
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
array unset ::spare_taken
array set ::spare_taken {}
proc take {y_min y_max x_min x_max} {
  set height $::spare_row_height
  set y [expr {$y_min - (($y_min - $::spare_row_origin) % $height)}]
  for {} {$y < $y_max} {incr y $height} {
    lappend ::spare_taken($y) [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
proc row_blocked {row} {
  set y [[$row getBBox] yMin]
  if {![info exists ::spare_taken($y)]} {
    return {}
  }
  return [lsort -integer -index 0 $::spare_taken($y)]
}

# Left edge on the site grid nearest x for a segment of the given width, or
# "" if the row has no room
proc row_place {row x width site_width} {
  set box [$row getBBox]
  set best ""
  set start [$box xMin]
  foreach span [concat [row_blocked $row] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span blocked_min blocked_max
    set blocked_min [expr {min($blocked_min, [$box xMax])}]
    if {$blocked_min - $start >= $width} {
      set left [expr {min(max($x - $width / 2, $start), $blocked_min - $width)}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width <= $blocked_min && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
        set best $left
      }
    }
    set start [expr {max($start, $blocked_max)}]
  }
  return $best
}

# GRID
# Each grid cell that holds rows gets a cluster at the row position nearest
# its centre, inside the cell.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set cell_dx [expr {[$core dx] / $columns}]
set cell_dy [expr {[$core dy] / $lines}]
set cluster 0
set untouchable {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $cell_dx}]
    set y0 [expr {[$core yMin] + $line * $cell_dy}]
    set cx [expr {$x0 + $cell_dx / 2}]
    set cy [expr {$y0 + $cell_dy / 2}]
    set choice ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMin] >= $y0 + $cell_dy} continue
      if {[$box xMax] <= $x0 || [$box xMin] >= $x0 + $cell_dx} continue
      set left [row_place $row $cx $width $site_width]
      if {$left eq "" || $left + $width / 2 < $x0 || $left + $width / 2 >= $x0 + $cell_dx} continue
      set distance [expr {abs($left + $width / 2 - $cx) + abs([$box yMin] - $cy)}]
      if {$choice eq "" || $distance < [lindex $choice 0]} {
        set choice [list $distance $row $left]
      }
    }
    if {$choice eq ""} continue
    lassign $choice distance row x
    take [[$row getBBox] yMin] [[$row getBBox] yMax] $x [expr {$x + $width}]

    # Cells and ties of one cluster
    set prefix [format spare_c%03d $cluster]
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set tie_nets {}
    for {set k 0} {$k < $ties} {incr k} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$k]
      set net [odb::dbNet_create $block ${prefix}_low$k]
      [$tie findITerm L_LO] connect $net
      $tie setOrient $orient
      $tie setLocation $x $y
      $tie setPlacementStatus LOCKED
      lappend untouchable $tie
      lappend tie_nets $net
      incr x [$tie_master getWidth]
    }
    set load 0
    set index 0
    foreach master $cells {
      set name [$master getName]
      regsub {^sg13g2_} $name {} type
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$load / $tie_fanout}]]
        incr load
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      if {![string match sg13g2_sdfrbpq* $name]} {
        lappend untouchable $inst
      }
      incr x [$master getWidth]
      incr index
    }
    lappend untouchable {*}$tie_nets
    incr cluster
  }
}

# Supply pins are joined before dont_touch, which would refuse them
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts "Spare clusters: $cluster of [llength $cells] cells and $ties tie cells, grid $columns x $lines"
