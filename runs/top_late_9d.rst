Top level: late revision with the clock wires held
===================================================

Run top_late_9d builds the top's late revision (coded pins on the east edge, client and
coded budgets at 470 ps) from run top_route_9d's finished database with ``make
eco-late-dunlin_fec LATE_THREADS=6`` on commit 6275eed, its report on commit 383efa5. The first
trial of the late revision (run top_late_trial, on run top_route_7) routed clean but let
the detailed router reroute 22 clock nets, which the late change forbids.

Holding the clock wires
-----------------------

While the changed nets are routed (``flow/late/clock_freeze.tcl``), each of the 1,593
routed clock nets has its wire set aside whole, its pins disconnected, and its shapes
(87,589) copied as special wires, which the router keeps and routes around. The global
route's guides of those nets are dropped. Afterwards the special shapes go, the pins are
connected again and the very same wire is put back. A round trip without routing on run
top_route_9c's database left all 1,593 wires as they were.

Three attempts were needed:

- With the clock nets special but their pins connected, the router stopped at once on
  the guides that the global router had made for them (DRT-0218), and, once those were
  dropped, crashed after a clean route while writing the pins' access points back
  (SIGSEGV in ``dbITerm::setAccessPoint``).
- Routing on the base's access points (``-no_pin_access``) stopped on the moved coded
  pins, which need new ones (DRT-0218).
- With the pins disconnected while the nets are held, the route converged (6,395, 6,140,
  then down to 0 violations) and the wires went back.

Result
------

The revision's own timing look (``scripts/late_change_trial.tcl`` at SS on the extracted
revision): client inputs +21.2 ps at 470 ps, coded outputs +27.7 ps at 470 ps, coded port
drivers at most 89.5 um from the east edge. No cell was added or resized.

``make eco-late-report-dunlin_fec`` (with the DEF comparison that reads a net's pins as
a set, see below)::

    disturbed, any of these          0  0.00% (at most 10%)
    registers added or removed       0
    Pins moved: 516 of 2115, coded_data 512, coded_mode 2, coded_sof 1, coded_valid 1
    cells 1704 (base 1704), nets 1593 (base 1593), sinks 8942
    cells or nets changed            0
    nets with other wires            0
    SS  late  8937  428.4  528.0  613.7  185.3  3.41
    LATE REPORT PASS dunlin_fec

The report's first run failed with all 1,593 clock nets "rerouted": the DEF lists a
net's pins in connection order, which the hold changed. A comparison of the pins as a
set and of the wiring as written shows every clock net's pins and wiring unchanged; the
report now compares that way, and still fails on a DEF with one clock route shifted.

Sign-off (``signoff run signoff/dunlin_fec_late.toml --record -j 6``, run so_late9d,
before the revision's pending rows were written) ends::

    SIGNOFF FAIL dunlin_fec_late (not signed off): 25 passed; failed: routing, ir, drc, clocks, electrical, goals; not applicable: antenna, rebuilt, record

It passes frozen (the clock tree, pins, outline and logic against the base), placement,
equivalence, rtl, bench, coverage, slack (both buses, setup +21.2 ps and hold +4.0 ps at
the worst corner), LVS, gate-level simulation and the rest, and fails:

- routing and drc: 66 corner-spacing violations on M3 and 3 end-of-line keep-out
  violations on M4 (and 57 M3.S.6 corner-to-corner markers in the deck's sampled windows), each between a newly routed signal wire and a held clock wire (for example
  ``coded_data[42]`` beside ``clkbuf_4_1__f_clock_east_skew1_net``). The router checks
  special wires with fewer rules than ordinary ones, so the clock wires held as special
  wires did not keep the new wires far enough from their corners and line ends;
- electrical: 15 slew pins at SS, the base's 7 and coded output drivers that now reach
  the east edge (``output1055/Y`` at 364 ps), which the revision's ECO resizes for
  timing only;
- clocks: the base's one clock pin at 66.4 ps of slew at TT;
- ir: the base's ``tool:`` row, the same figure;
- the die area, the base's outline.

These are listed in ``signoff/pending`` under ``dunlin_fec_late``. A second run with
those rows (``--out build/signoff/dunlin_fec_late_rows``) was started before the drc
row was written and had not ended when this record was written. The routing misses
need the held wires to be seen with the full rule set (for example as ordinary wires of
nets the router may not change), which was not found in this session.

The second run with the rows was cut off by the end of the session after 25 of its
checks (routing open with the same 69 violations; drc had not ended).

Clock nets held by withholding their guides (runs top_late_9d_guides and top_late_9d_guides2)
-------------------------------------------------------------------------------------------

The hold was changed so that every routed clock net keeps its pins and wire as an
ordinary net and only loses its global-route guides (run record *Late revision: clock
nets held by withholding their guides*). ``make eco-late-dunlin_fec LATE_THREADS=6`` on
run top_route_9d's database again, commit f81cdef (run top_late_9d_guides):

- the route stopped on a pin without access point (``u_output.coded_data[221]/D``,
  DRT-1231) after its first two rounds (5,705 and 284 violations); run again in the
  same session with that cell's nets freed it went 5,997, 508, 348, 251, 250 and then
  stayed at 237 for six rounds, 194 of them between signal nets in the south band where
  the coded nets turn east, 43 with a clock net;
- every one of the 1,593 clock nets kept its wire point for point (FLW-0996);
- the late change's timing look: client inputs +22.4 ps and coded outputs +51.2 ps at
  470 ps.

A route run again in the same session had stalled the same way at the top before (run
top_route_9, 6,321 violations), so coded register 221's nets are now freed before the
first route, like register 393's (``LATE_FREE_CELLS``), and the revision was built again
on commit e74d0e7 (run top_late_9d_guides2).

Run top_late_9d_guides2 (commit e74d0e7): with register 221's nets freed from the start
the route went 5,499, 228, 131, 42, 20, then 19 for four rounds; all 19 are metal
spacing between a clock net with a non-default rule and VDD or VSS, which the router
cannot mend since it may not move the clock wire. The late change's timing look: client
inputs +21.7 ps and coded outputs +14.7 ps at 470 ps.

- Sign-off's routing check alone on this revision (``signoff run
  signoff/dunlin_fec_late.toml --only routing,drc -j 4``, a partial run that signs
  nothing off) found no violation: its only failing item was the pending row for
  routing, which then had nothing to cover.
- The revision's report (``make eco-late-report-dunlin_fec``) failed on 11 clock nets
  "rerouted": every one had the same points and vias as in the base, but the router had
  written the wires of the nets with a non-default rule back without the TAPER marks of
  their paths at the pins, which is also what made it read those 19 spacing violations
  (the rule's widths equal the layers' own, so the shapes are the same). The hold now
  sets each clock net's own wire aside, detached, lets a copy of it stand in while the
  router works, and puts the net's own wire back afterwards; on the sequencer's trial
  (20 nets freed, one round) the DEF text of all 195 clock nets was then the same as the
  base's, TAPER marks included.

Run top_late_9d_guides3 (commit 2d7b456, own wires put back) is the late revision now
under ``build/dunlin_fec``. Its route read 5,499, 228, 131, 42, 20 and then the same 19
clock-to-supply spacing reads to the tenth round; every clock net's wire was unchanged
and was replaced by the net's own (FLW-0996). ``make eco-late-report-dunlin_fec``::

    disturbed, any of these          0  0.00% (at most 10%)
    registers added or removed       0
    Pins moved: 516 of 2115, coded_data 512, coded_mode 2, coded_sof 1, coded_valid 1
    cells 1704 (base 1704), nets 1593 (base 1593), sinks 8942
    cells or nets changed            0
    nets with other wires            0
    SS      late       8937   428.9   528.1   613.5   184.6      2.83
    LATE REPORT PASS dunlin_fec

(the largest change of a sink's clock arrival, 2.83 ps at SS, comes from the rerouted
signal wires' coupling to the unchanged clock wires.)

Sign-off of run top_late_9d_guides3 (``signoff run signoff/dunlin_fec_late.toml
--record -j 8``, signoff 1.6d, run so_late9d_g3)::

    SIGNOFF OPEN dunlin_fec_late (not signed off): 27 passed; open: ir, clocks, electrical, goals; not applicable: antenna, rebuilt, record

Routing (6 of 6) and DRC (178 sampled windows) pass, and so do frozen, slack (setup
+14.1 ps and hold +3.2 ps at the worst corner, both buses at 470 ps), equivalence, LVS, gate-level simulation, mutants and the rest. Open,
each on its row in ``signoff/pending``: electrical (20 pins at SS, worst ``wire3396/A``
at 440 ps), clocks (the base's one pin at 66.4 ps at TT), ir (the ``tool:`` row, 4.19%)
and the die area.
