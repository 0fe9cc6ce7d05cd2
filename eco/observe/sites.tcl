# FREE SITES
# The router's legalizer keeps new cells off sites that routed wires cross, and on this layout it put them up
# to 790 um away. New cells take instead the free run of sites nearest to their target, from the gaps
# between the placed cells of each row. Sites under the clock nets' Metal1 runs, and two sites either side,
# stay empty too, so that the router has no reason to touch the tree's wires.
proc free_sites {} {
  global free_rows site_width_dbu
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [expr {[$box yMax] - [$box yMin]}]]
  }
  set row_height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 3]
  set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken [expr {$row_base + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
  }
  set spans [open $::env(ECO_CLOCK_SPANS)]
  while {[gets $spans line] >= 0} {
    lassign $line x0 x1 y0 y1
    set clearance [expr {2 * $site_width_dbu}]
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {max(0, ($y1 - $row_base) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken [expr {$row_base + $index * $row_height}] [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    }
  }
  close $spans

  set free_rows {}
  dict for {y row} $rows {
    lassign $row x0 x1 orient
    set runs {}
    set x $x0
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span $spans {
      lassign $span start end
      if {$start > $x} { lappend runs [list $x [expr {min($start, $x1)}] $orient] }
      set x [expr {max($x, $end)}]
    }
    if {$x < $x1} { lappend runs [list $x $x1 $orient] }
    dict set free_rows $y $runs
  }
}

proc place_near {inst tx ty} {
  global free_rows site_width_dbu
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  dict for {y runs} $free_rows {
    if {abs($y - $ty) >= $best_cost} continue
    set index 0
    foreach run $runs {
      lassign $run x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($tx, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width_dbu) * $site_width_dbu}]
        set cost [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "no free sites for [$inst getName]" }
  lassign $best y index x orient
  lassign [lindex [dict get $free_rows $y] $index] x0 x1
  set runs [lreplace [dict get $free_rows $y] $index $index]
  if {$x + $width < $x1} { set runs [linsert $runs $index [list [expr {$x + $width}] $x1 $orient]] }
  if {$x > $x0} { set runs [linsert $runs $index [list $x0 $x $orient]] }
  dict set free_rows $y $runs
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
