# Scan flops

source $::env(FLOW_COMMON)/scan_util.tcl

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin and tie its SE to scan_en
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set inst [replace_master $inst $twin]
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 904 "Swapped $swapped flops for scan flops"
