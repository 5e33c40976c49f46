# Macro clock pins off the tree

# Take each macro's clock pin off its net before the tree is built
# The tree builder would give the macros a tree of their own, clocked apart from
# the registers. post_cts.tcl hangs them on the register tree instead.
set ::macro_clock_pins {}
set ::macro_clock_root NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      set ::macro_clock_root $net
      $iterm disconnect
    }
  }
}
utl::info FLW 911 "Took [llength $::macro_clock_pins] macro clock pins off the tree"
