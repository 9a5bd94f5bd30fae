# Keep the units of the north and south bands in their bands
#
# A level can name, in place_fences, the units that the plan puts in its
# north or south band. After global placement their cells are moved into
# that band: sorted by the x that global placement gave them, and dealt to
# the band's rows in turn, each at its x or just after the previous cell in
# that row and clear of the fixed cells there. The bands' cells are then
# held while global placement runs again for every other cell, so that the
# units that talk to them are placed against where they now stand.
# Legalization in the place stage settles what is left overlapping.
#
# The global placer's own regions could not serve at the top: each region's
# free area came out negative (GPL-0302, a uniform density of -0.03, on a
# north band of 9,470 um2 that held 4,500 um2 of movable cells; the cause
# was not traced), and the placer diverged (GPL-0307). Holding the bands'
# cells spread evenly over their bands while the rest was placed stalled at
# 7% overflow, and placing the bands' cells again with the rest held and
# the core outside the bands blocked stopped on GPL-0305 (utilization -97%).
# With the rows filled as above, the second placement converged at 5%
# overflow (place-top-31, place-top-32). Since each cell keeps its first x,
# a unit stays as wide as the first placement left it: the spill gearbox
# packed under the west bank pair and overflowed global route there
# (groute-top-11).

set fences [expr {[info exists place_fences] ? $place_fences : {}}]
set fence_held {}
set fence_core [$block getCoreArea]
set fence_dbu [$block getDbUnitsPerMicron]
set fence_site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {name patterns} $fences {
  switch $name {
    north { set y0 [expr {round(($die_height - $band_height) * $fence_dbu)}]; set y1 [$fence_core yMax] }
    south { set y0 [$fence_core yMin]; set y1 [expr {round($band_height * $fence_dbu)}] }
    default { error "band_fence: no band $name" }
  }
  # the band's rows, and the spans that fixed cells take in each
  set row_orient [dict create]
  set row_span [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set row_y [$box yMin]
    dict set row_orient $row_y [$row getOrient]
    if {[dict exists $row_span $row_y]} {
      lassign [dict get $row_span $row_y] x0 x1
      dict set row_span $row_y [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
      dict set row_span $row_y [list [$box xMin] [$box xMax]]
    }
  }
  if {![dict size $row_orient]} { error "band_fence: no rows in the $name band" }
  set occupied [dict create]
  set members {}
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst isFixed]} {
      if {[dict exists $row_orient [$box yMin]]} { dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]] }
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern/* $inst_name]} {
        lappend members [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} { incr outside }
        break
      }
    }
  }
  if {![llength $members]} { error "band_fence: no cell of [join $patterns {, }] to put in the $name band" }
  set row_ys [lsort -integer [dict keys $row_orient]]
  set row_count [llength $row_ys]
  set next_x [dict create]
  set index 0
  set clamped 0
  foreach member [lsort -integer -index 1 $members] {
    lassign $member inst x
    set row_y [lindex $row_ys [expr {$index % $row_count}]]
    incr index
    lassign [dict get $row_span $row_y] row_x0 row_x1
    set width [[$inst getMaster] getWidth]
    set spot [expr {max($row_x0, ($x - $width / 2 - $row_x0) / $fence_site * $fence_site + $row_x0)}]
    if {[dict exists $next_x $row_y]} { set spot [expr {max($spot, [dict get $next_x $row_y])}] }
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span x0 x1
        if {$spot < $x1 && $spot + $width > $x0} {
          set spot [expr {(($x1 - $row_x0 + $fence_site - 1) / $fence_site) * $fence_site + $row_x0}]
          set moved 1
        }
      }
    }
    if {$spot + $width > $row_x1} {
      set spot [expr {$row_x1 - $width}]
      incr clamped
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus FIRM
    lappend fence_held $inst
    dict set next_x $row_y [expr {$spot + $width + $fence_site}]
  }
  puts [format "band_fence: %d cells of %s put in the %s band (y %.2f to %.2f, %d rows), %d of them from outside it, %d at a row's end" \
    [llength $members] [join $patterns {, }] $name [expr {$y0 / double($fence_dbu)}] [expr {$y1 / double($fence_dbu)}] \
    $row_count $outside $clamped]
}

if {[llength $fence_held]} {
  global_placement {*}$place_modes -density $place_density -skip_io
  foreach inst $fence_held { $inst setPlacementStatus PLACED }
  puts "band_fence: the other cells placed again with [llength $fence_held] band cells held"
}
