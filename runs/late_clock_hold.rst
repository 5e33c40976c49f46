Late revision: clock nets held by withholding their guides
==========================================================

Run top_late_9d held the clock wires through the late revision's detailed route by
making each clock net special, its shapes special wires and its pins disconnected. The
router checks special wires with fewer rules than ordinary ones, and sign-off then found
66 corner-spacing violations on M3 and 3 end-of-line keep-out violations on M4 between
new signal wires and held clock wires (run record *Top level: late revision with the
clock wires held*).

The detailed router reroutes a net only inside its global-route guides. The hold is now
(``flow/late/clock_freeze.tcl``): every routed clock net keeps its pins and its wire and
stays an ordinary net, its guides are dropped after the global route, and after the
detailed route each clock net's wire is compared point for point, via for via, with what
it was; any difference stops the revision (FLW-0996).

Trial on the sequencer (run late_clock_hold)
--------------------------------------------

``scripts/late_clock_hold_trial.tcl`` on the finished database of run seq_pins_slew10
(195 routed clock nets), with the wires of 100 signal nets on the clocked cells
destroyed and three rounds of detailed routing, 4 threads:

=============================  =====================================  =====================================
Item                           clock guides dropped                   one clock net freed with its guides
                                                                      (``TRIAL_BREAK=1``)
=============================  =====================================  =====================================
Router violations by round     206, 66, 52, 51                        229, 61, 52, 51
Clock nets changed             0 of 195 (``FLW-0996 ... unchanged``)  1 (``ERROR FLW-0996 1 clock nets
                                                                      rerouted: clknet_leaf_78_clk_regs``)
=============================  =====================================  =====================================

So the check fails on a clock net that the router did route again.

The 51 violations that the router leaves are all metal spacing between a clock net and
VDD or VSS, which it cannot mend since it may not move the clock wire. The router's own
checker (``drt::check_drc`` over the die) reads 154 markers on the result of a run of
the same trial (``-droute_end_iter 3``, no comparison) against 150 on the untouched
database; the four new ones are all on one freed signal net (``net1904``, M2,
end-of-line keep-out), and none pairs a signal wire with a clock wire. These markers
are the router's, not sign-off's, and are read here only to compare the two databases.
