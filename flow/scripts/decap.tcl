# DECAP
# Decoupling cells fill the free sites of every row before detailed routing,
# named decap_N and locked, so that no later step moves or removes them. A
# reserve slot of free sites is kept every DECAP_RESERVE_SPACING_UM along each
# row, staggered from row to row, for the cells that the routed ECO adds or
# resizes and for the antenna diodes. The slots take their widths in turn
# from DECAP_RESERVE_SITES. Filler takes the sites that are left.
set block [ord::get_db_block]
set db [ord::get_db]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set slot_widths [lmap sites $::env(DECAP_RESERVE_SITES) {expr {$sites * $site_width}}]
set spacing [ord::microns_to_dbu $::env(DECAP_RESERVE_SPACING_UM)]
set stagger [expr {($spacing / 7 / $site_width) * $site_width}]
set masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  lappend masters [$db findMaster $name]
}

# OCCUPIED SPANS
# Every placed instance blocks its sites, macros included
array set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend occupied($y) [list [$box xMin] [$box xMax]]
  }
}

# KEEP-OUT
# The rows within DECAP_HALO_UM of an instance of DECAP_HALO_MASTERS get no
# decap. The top's routed ECO puts most of its hold and slew buffers and
# antenna diodes just south of the banks, and with that band filled its
# routing did not converge (R25).
if {[info exists ::env(DECAP_HALO_MASTERS)]} {
  set halo [ord::microns_to_dbu $::env(DECAP_HALO_UM)]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(DECAP_HALO_MASTERS) [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
        lappend occupied([$row_box yMin]) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
  }
}

# FILL
set count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set reserved 0
set index 0
set row_index 0
foreach row [lsort -command {apply {{a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    expr {$ya != $yb ? $ya - $yb : [[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set spans [expr {[info exists occupied($y)] ? [lsort -integer -index 0 $occupied($y)] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  set next_reserve [expr {[$box xMin] + ($row_index * $stagger) % $spacing}]
  incr row_index
  set x [$box xMin]
  foreach span $spans {
    lassign $span span_min span_max
    set gap_end [expr {min($span_min, [$box xMax])}]
    if {$gap_end > $x} {
      # The first gap that reaches the next reserve point keeps its
      # first sites free
      set reserve [lindex $slot_widths [expr {$reserved % [llength $slot_widths]}]]
      if {$gap_end >= $next_reserve && $gap_end - $x >= $reserve} {
        incr x $reserve
        incr reserved
        set next_reserve [expr {$x + $spacing}]
      }
      foreach master $masters {
        set width [$master getWidth]
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master decap_$index]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          dict incr count [$master getName]
          incr index
          incr x $width
        }
      }
    }
    set x [expr {max($x, $span_max)}]
  }
}
global_connect

set farads [dict create sg13g2_decap_8 35.5e-15 sg13g2_decap_4 17.9e-15]
set capacitance 0.0
dict for {name number} $count {
  set capacitance [expr {$capacitance + $number * [dict get $farads $name]}]
}
puts [format "Decap: %d sg13g2_decap_8, %d sg13g2_decap_4, %.3f nF at typ, %d reserve slots" \
  [dict get $count sg13g2_decap_8] [dict get $count sg13g2_decap_4] [expr {$capacitance * 1e9}] $reserved]
write_db $::env(RESULTS_DIR)/5_1_decap.odb
