Top level: clock trunks, crossing repeaters and the bands' balance (runs top_route_15 and top_route_15b)
=========================================================================================================

Run top_route_13b (run record *Top level: the ECO stage at 4 ps on the specification's
area*) signed off open on two items besides the ``tool:`` IR row (run so13b):

- clocks: at SS 358 of 2,103 registers at ports lay more than 47.1 ps from the mean
  arrival, up to 64.3 ps, on the south band's tree, after the fourth ECO round's route
  had taken 11 fF of coupling off the south band's clock trunk, which has no spacing
  rule;
- electrical: 13 pins over the 320 ps slew limit at SS, up to 600.5 ps, all but one on
  nets from the north band to the payload delay line in the south band. Each driver
  stands some 80 um west of the column that its load lies in; the router took that leg
  on M2 in the north band (24.9 to 51.5 um of M2 a net) and then some 190 um down M7
  over S2, where no row lies under the path for a band repeater.

Both runs continue run top_route_13b's database (``eco/round5.odb``) with two more ECO
rounds, in a copy of its build folder, 8 threads. Commit 912ba69 added to the ECO stage:

- ``clock_trunk_ndr`` (``clock_util.tcl``), called by every round's setup step: each
  net from the clock port down to a band's tap buffer or a partition's clock pin gets
  the rule ``clock_trunk_2s`` (double spacing on M4 to M7) and is routed again;
- ``crossing_site`` (``repeater_util.tcl``): a long net near the slew or setup limit
  with no L path on rows gets a BUFx16f at the corner of the L whose first leg runs
  along the driver's band, so that the band leg and the crossing each have a driver;
- ``ECO_ROUNDS`` = 7, with the clock balance (``eco_clock.tcl``) in the first and the
  last round.

Round 6
-------

``make eco-dunlin_fec ECO_FIRST_ROUND=6`` on commit 912ba69. The setup step read +9.4 ps
of setup and +4.3 ps of hold at SS on its input, gave 27 trunk nets the rule, and put 24
crossing repeaters at corners in the north band (no long net was left without a plan);
26 new or resized cells, 105 nets routed again. The hold step read +3.8 ps at FF and
added one buffer. The detailed route went from 3,075 violations to none in 8 passes
(56 minutes in all).

The route of the trunks under their rule changed the bands' clocks, as read at SS on
the round's extraction (``eco_clock.tcl``'s band means; run top_route_13b's round 5 for
comparison):

=======================  ==========================  ===========================
Item at SS               Run top_route_13b, round 5  Run top_route_15, round 6
=======================  ==========================  ===========================
North band, mean         538.6 ps (5,313 registers)  535.5 ps
East band, mean          512.9 ps (2,630)            450.6 ps
South band, mean         479.7 ps (994)              482.1 ps
Mean over the top        524.5 ps                    504.6 ps
``clock_tap_east/A``     250.7 ps                    203.9 ps
Worst setup              +9.4 ps                     -44.9 ps
Registers at ports       up to 64.3 ps off           up to 57.7 ps off (362 over)
=======================  ==========================  ===========================

The east band's trunk (``wire5289`` to ``clock_tap_east``, 131 um of M7 and 84 um of
M6) drove 48.2 fF before and 20.1 fF under its rule, and its tap came 47 ps earlier.
The whole east tree, which clocks the row registers and the coded strip, moved with it:
the FIFO-to-row path (``u_row.row_data[496]``) lost its capture clock's lead.

Round 7, first attempt (run top_route_15)
-----------------------------------------

The round's clock balance padded 33 early leaves of registers at ports and fed 68 late
ones from one level higher (the mean had dropped 20 ps with the east band, so the north
band's leaves now read late), which brought the registers at ports to 41.2 ps by its
estimate. Setup and hold repair then read +10.4 ps of setup at SS; the hold step
repaired -22.0 ps at FF with 342 new or resized cells. The route stopped once on
DRT-1231 (``u_output.coded_data[418]/SE``) and ended clean in a fresh session.

Sign-off's clocks, electrical and slack checks on the result (run so15_quick,
``--only``): every clocks item passes (registers at ports within 47.1 ps at SS, TT and
FF; the only failing item is the pending row with nothing under it), one slew pin is
left (``wire4918/A``, 336.6 ps at SS; 13 before), but setup fails at SS (-52.9 ps,
31 endpoints, ``u_fifo.g_entry[0].sof`` to ``u_row.row_data[496]``) and hold at every
corner (-45.2 ps at FF, 143 endpoints, ``u_input.word_data[145]`` to
``u_fifo.g_entry[0].data[145]``). The leaf padding moves only leaves with registers at
ports; the east band's other registers, the row registers among them, stayed 54 ps
before the mean, and the 68 lifted leaves moved the FIFO's tree. The padding's own
estimate of setup (+10.4 ps) did not see that, because the lifted leaves' nets were
timed before they were routed again.

``wire4918`` drives another crossing net of the same bundle (north band at x 172.7 um to
the delay line, 182.8 um of M7 and 49.6 um of M2). It read under the band repeaters'
240 ps bar when round 7 chose its nets, and 336.6 ps after its route.

Round 7, second attempt (run top_route_15b)
-------------------------------------------

Two changes, each from a cause above:

- commit cf7722e: the clock balance first balances the bands at their trunks. Each band
  whose mean arrival trails the latest band's by more than half a delay step gets delay
  buffers (BUFx4, about 24 ps each at SS) between its trunk buffer and the chain ahead
  of it, beside the trunk buffer near ``clk``, where no partition's feed hangs. Tried
  alone on round 6's result in a scratch session, it added 3 buffers to the east trunk
  and 2 to the south one, which brought the bands to 535.5, 522.1 and 530.0 ps and the
  registers at ports to 31.3 ps of the mean, after which the leaf step padded nothing
  and lifted one leaf;
- commit 8cf663e: a long net that crosses a partition gets its corner repeater from
  160 ps of slew on (``CROSSING_REPEATER_SLEW``), half the limit, since its wire has no
  repair after the round.

``make eco-dunlin_fec ECO_FIRST_ROUND=7`` on commit 8cf663e, from round 6's result.

The clock step added the 5 trunk buffers (east 3, south 2) and fed one leaf from one
level higher: registers at ports within 28.3 ps of the mean at SS by its estimate
(mean 530.9 ps). The setup step read +8.9 ps of setup at SS, gave the 5 new trunk nets
the rule, and put 109 crossing repeaters at corners (275 long nets chosen at the lower
bar, 166 of them with a path on rows and so left alone); 111 new or resized cells,
212 nets routed again. The hold step read -8.8 ps at FF and repaired it to 4.0 ps with
19 cells. The route went from 5,554 violations to none in 7 passes (35 minutes).

Sign-off's clocks, electrical and slack checks on the result (run so15b_quick,
``--only``):

=======================================  ===========================================
Item                                     Run top_route_15b (round 7, second attempt)
=======================================  ===========================================
Registers at ports (clocks)              every item passes at SS, TT and FF (the
                                         clocks pending row fails with nothing under
                                         it); 28.2 ps at SS by the stage's measure
Setup at SS                              -19.9 ps, 5 endpoints (-26.5 ps in all),
                                         ``u_fifo.g_read[0].read_index[0]`` to
                                         ``u_row.row_data[502]``
Hold at FF                               -4.2 ps, 2 endpoints,
                                         ``u_fifo.g_entry[3].data[289]`` to
                                         ``u_fifo.g_entry[3].data[288]/SI``
Slew                                     16 pins at SS, TT and FF, up to 521.0 ps
                                         (``wire3922/A``)
=======================================  ===========================================

The 16 slew pins are a new family: the pass-through's second stage (``u_pass.pass_out``
in the north band) fed from the south band over S1. At the lower bar each of those nets
got a corner repeater at its loads' column in the south band, so the bundle's crossings
now all stand in a few um of x over S1 (107 to 125 um), found too few free M7 tracks
there, and ran 45 to 60 um on M2 in the bands (``crossing_repeater_net17744``: 215.3 um
of M7 and 60.2 um of M2). Before, none of them was over 240 ps. The lower bar is
therefore taken back (commit 1c9ca57), and a driver that already stands at its corner
gets no second repeater.

Round 8 (run top_route_15c)
---------------------------

``make eco-dunlin_fec ECO_FIRST_ROUND=8`` and then ``make final-dunlin_fec`` on commit
d59d279, from run top_route_15b's result. Two attempts before it stopped in the setup
step's repair on signal 11 in the global router's code, which holds no routes in that
session: first from buffer removal (``UnbufferMove``, in
``grt::GlobalRouter::getPinGridPositions``; commit 1c9ca57), then from the first
resize (``dbInst::swapMaster`` into ``grt::GlobalRouter::addDirtyNet``; commit
7a4918c). The setup step now skips buffer removal and runs inside an incremental
global route, as the late revision's repair does (commit d59d279).

- Clock step: the bands within half a step of each other (north 535.8, east 527.2,
  south 530.5 ps at SS) and the registers at ports within 28.2 ps of the mean; nothing
  added or moved.
- Setup step: setup -19.9 ps at SS before and +13.7 ps after repair (5 cells resized);
  27 long nets without a path on rows, the 16 crossings of the seventh round among
  them, routed again with the channels closed (the corner rule now leaves a driver
  that stands at its corner alone).
- Hold step: -4.2 ps at FF before, 4.0 ps after, with 9 new or resized cells; 36 nets
  routed again.
- Route: 2,107 violations to none in 7 passes (16:18 to 16:47 by the logs, 29 minutes).

The stage's last look on its extraction: setup +4.5 ps and hold +12.8 ps at SS, hold
+4.0 ps at FF, and 14 slew pins at SS (13 at FF) up to 428.3 ps (``wire3932/A``), all
on the pass-through's second-stage crossings over S1.

Sign-off of run top_route_15c
-----------------------------

``signoff run signoff/dunlin_fec.toml -j 8`` (run so15c, with ``--record``, whose rows in
``runs/signoff.csv`` were not kept, below), with the clocks pending row taken out:

=========================  ===================================================================
Check                      Run so15c on run top_route_15c
=========================  ===================================================================
slack                      PASS, 30 of 30 items (setup +4.5 ps, hold +4.0 ps at the worst corner)
clocks                     PASS, 10 of 10 items: registers at ports within 47.1 ps of the mean
                           at SS, TT and FF, clock slew within its limit
electrical                 open: 14 slew pins at SS, 13 at TT and FF, up to 428.3 ps
                           (``wire3932/A``), on the pass-through's second-stage crossings
ir                         open (``tool:`` row): 4.16% and 4.18%, as on run top_route_13b
gatesim                    FAIL, 10 of 20 items: every test of the final netlist stops in
                           the first cycles after reset on the slice's assertion ``slot with
                           t = 0 does not follow a check or idle slot of its parity`` in
                           ``u_slice1``
equiv, lvs, routing        PASS
drc                        PASS, 3 of 3 items (the deck's sampled windows)
verdict                    SIGNOFF FAIL, 27 passed; failed gatesim; open electrical and ir
=========================  ===================================================================

Each gate-level test runs with three random power-up states and once with every
register at one. Only the first random state (``+verilator+seed+1`` with random reset
values) fails, in every test, two cycles after reset; the second and third and the
all-ones run pass. Equivalence with the RTL passes. The same gate-level check, run
alone on runs top_route_15 and top_route_15b (``--only gatesim`` from scratch copies
of the project with their databases; 20 of 20 items each), passes. The netlist of run
top_route_15c differs from run top_route_15b's in 5 resized cells (among them the
FIFO's ``read_index[0]`` register, SDFHx3 SLVT to SDFHx4 LVT, whose Liberty functions
are the same) and 9 hold buffers, which also changes which random value each register
draws. The assertion (*fec_slice.sv*, the bank rules) reads ``row_valid_q``,
``row_first_q`` and ``payload_late_q`` in the slice once its checks are armed. A probe run
settles the cause: the gate-level bench built again by the same Verilator command with
a print in a scratch copy of *fec_slice.sv*, run with seed 1, reads at ``u_slice1``::

    471 ps   reset_n=0 armed=0 row_valid_q=1 row_first_q=1 payload_late_q nonzero
    1412 ps  reset_n=1 armed=1 row_valid_q=0 row_first_q=1 payload_late_q nonzero
    2353 ps  reset_n=1 armed=1 row_valid_q=1 row_first_q=1 payload_late_q nonzero

and with seed 2 ``reset_n`` stays 0 for the first four edges. The top's reset pipeline
(``fec_top_reset``: ``reset_stage1``, then each ``slice_rst_n``) powers up at random;
with ``slice_rst_n`` at 0 and ``reset_stage1`` at 1 the slice sees one cycle of reset
at power-up, arms its checks (``checks_armed``), and is released for a cycle before the
bench's reset reaches it, with the top's unreset row registers and its own unreset
payload delay at their power-up values. The assertion arms too early for a random
power-up; the layout is not at fault. Arming it only after reset has held for the
payload delay's two cycles is an RTL change after the freeze, not made here.

Run top_route_15c is therefore not taken as the top's database,
and the rows that its ``--record`` wrote to ``runs/signoff.csv`` were put back to run
so13b's.

.. figure:: ../doc/images/dunlin_fec_top_route_15c.png
   :width: 700px

   Run top_route_15c after its final stage.

What this decided
-----------------

- A clock trunk without a spacing rule moves its band by tens of picoseconds when its
  neighbours are routed again, and giving it the rule moves it once more (47 ps on the
  east trunk); a balance at the trunks on the routed wires brings the bands back within
  14 ps, and with it the registers at ports within 28 ps at SS, with five buffers.
- Leaf padding cannot stand in for the bands' balance: it moves only leaves with
  registers at ports, and the rest of an early band keeps its lead (run top_route_15).
- Corner repeaters cut the crossings' slew misses from 13 to 1 at the band repeaters'
  bar; chosen more widely they crowd one column over a slice and make new ones.
- The setup step's repair has to run inside an incremental global route, as the late
  revision's does.
