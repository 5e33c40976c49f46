# Trial of the late revision's clock hold (flow/late/clock_freeze.tcl) on a
# finished level: the wires of TRIAL_FREE signal nets on the clock's
# registers are destroyed, the routed clock nets lose their guides, the
# detailed router runs TRIAL_ITER rounds, and every clock net's wire is
# compared with what it was. With TRIAL_BREAK = 1 one clock net also loses
# its wire and keeps its guides, so that the router routes it again and the
# comparison must fail.
#
#   TRIAL_ODB=.../6_final.odb TRIAL_FREE=100 TRIAL_ITER=3 TRIAL_DRC=drc.rpt \
#     openroad -no_init -no_splash -threads 4 -exit scripts/late_clock_hold_trial.tcl

source [file join [file dirname [info script]] .. flow late clock_freeze.tcl]

read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set held [freeze_clock_wires]

# Free signal nets on the clocked cells, one cell after the other
set freed 0
foreach {net signature wire} $held {
  foreach sink [$net getITerms] {
    foreach iterm [[$sink getInst] getITerms] {
      set other [$iterm getNet]
      if {$freed >= $::env(TRIAL_FREE)} {
        break
      }
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || [$other getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$other getWire]
      incr freed
    }
  }
}
utl::info FLW 998 "$freed signal nets freed"

if {[info exists ::env(TRIAL_BREAK)] && $::env(TRIAL_BREAK)} {
  # The first held net loses its wire and keeps the guides of the finished
  # database, so the router routes it again
  set victim [lindex $held 0]
  odb::dbWire_destroy [$victim getWire]
  drop_clock_guides [lrange $held 3 end]
  utl::info FLW 998 "[$victim getName] freed with its guides, to be routed again"
} else {
  drop_clock_guides $held
}
detailed_route -droute_end_iter $::env(TRIAL_ITER) -output_drc $::env(TRIAL_DRC) -verbose 1
check_clock_wires $held
