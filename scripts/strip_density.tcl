# Placement density at the west end of the coded strip
#
# Counts the cells (taps, fill and decap left out; by their centres) and their
# area in windows measured from the strip's first coded pin, for run records
# (run record *Top level: the coded strip 4 um east of S3's edge*). Windows are
# {west east bottom top} in um from that pin's x and the die's south edge.
#
#   ODB=.../5_1_grt.odb TAG=top_route_11 openroad -no_init -no_splash -exit scripts/strip_density.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set x0 1e12
foreach bt [$block getBTerms] { if {[string match coded_* [$bt getName]]} { set x0 [expr {min($x0, [[$bt getBBox] xMin])}] } }
if {$x0 == 1e12} {
  utl::error FLW 999 "strip_density: no coded_* pin in $::env(ODB)"
}
foreach win {{-8 6 0 24} {-8 0 0 24} {0 6 0 24} {-8 6 0 12}} {
  lassign $win a b c d
  set wx0 [expr {$x0 + $a*1000}]; set wx1 [expr {$x0 + $b*1000}]; set wy0 [expr {$c*1000}]; set wy1 [expr {$d*1000}]
  set area 0.0; set n 0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match TAP* [$m getName]] || [string match FILL* [$m getName]] || [string match DECAP* [$m getName]]} continue
    set bb [$inst getBBox]
    set cx [expr {([$bb xMin]+[$bb xMax])/2}]; set cy [expr {([$bb yMin]+[$bb yMax])/2}]
    if {$cx >= $wx0 && $cx < $wx1 && $cy >= $wy0 && $cy < $wy1} { incr n; set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}] }
  }
  set warea [expr {($wx1-$wx0)*($wy1-$wy0)/1e6}]
  puts [format "%s strip x0 %.2f window %s: %d cells, %.1f um2 of %.1f (%.0f%%)" $::env(TAG) [expr {$x0/1000.0}] $win $n $area $warea [expr {100*$area/$warea}]]
}
