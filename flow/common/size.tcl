# Core size from the scan netlist

source $::env(FLOW_COMMON)/scan_util.tcl

# Add up the cell area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# Size the core at the starting utilization, on whole sites and rows
set core_area [expr {$cell_area / $::env(LEVEL_UTILIZATION) + $macro_area}]
set site_width 0.054
set row_height 0.27
set width [expr {ceil(sqrt($core_area / $::env(LEVEL_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# Keep a level's core where its outline is fixed (LEVEL_CORE_SIZE, width and height)
# A partition's outline sets the top's die, so a small change of the netlist
# must not move it by a row.
if {[info exists ::env(LEVEL_CORE_SIZE)]} {
  lassign $::env(LEVEL_CORE_SIZE) width height
}

# Leave the margin for the pins around the core
set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 902 [format "Scan cell area %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $width $height [expr {100 * $::env(LEVEL_UTILIZATION)}]]
