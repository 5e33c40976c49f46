# Repeaters of nets that cross a partition

# Move the new buffers that repair left off the rows back to their drivers
# Repair puts a repeater on the wire's Steiner tree, which over a partition,
# a channel or the column below SEQ has no row, and the legalizer then carries
# it to the nearest band, up to 200 um from the wire it was meant to cut: a
# BUFx2 so carried drove 200 um across S3 at 860 ps of slew (wire13851 in run
# top_route_7). Such a buffer is moved next to the cell that drives it and
# given a strong master, so that it drives the long wire from the band.
proc pull_in_repeaters {before} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set strong [[ord::get_db] findMaster $::env(CROSSING_REPEATER)]

  # Find the new buffers off the rows
  set stray {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # Leave hold buffers as they are, since their delay is their purpose
    if {[string match hold* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set on_row 0
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      dict set stray [$inst getName] $inst
    }
  }

  # Move each to its driver, drivers first along a chain
  for {set pass 0} {$pass < 8} {incr pass} {
    dict for {name inst} $stray {
      set net [[$inst findITerm A] getNet]
      set target ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set target [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set target [list [$box xMin] [$box yMin]]
      }
      if {$target ne ""} {
        $inst setLocation {*}$target
      }
    }
  }
  dict for {name inst} $stray {
    $inst swapMaster $strong
  }
  utl::info FLW 970 "[dict size $stray] repair buffers off the rows moved to their drivers as $::env(CROSSING_REPEATER)"
  return [dict size $stray]
}
