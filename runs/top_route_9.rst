Top level: clock balance on the routed wires
============================================

Run top_route_9 built the top from synthesis with the flow of commit 56d94a4 on 6
threads, with the south band at 25.92 um (``SOUTH_BAND=25`` on make's command line,
since run top_route_8 showed that 17.28 um does not route) and one ECO round
(``ECO_ROUNDS = 1`` in place of the default two, for time). Before its ECO stage started,
``repeater_util.tcl`` was taken to commit 246b69f, which leaves hold buffers where
repair put them.

Changes against run top_route_7
-------------------------------

============================================  ============================================
Change                                        Cause in run top_route_7
============================================  ============================================
FIFO read index kept once a 64 bits (RTL)     setup -28.6 ps at SS, ``u_fifo.read_index[1]``
                                              to ``u_row.row_data[1]``
Clock leaves split at 30 um                   79 FIFO clock pins at 111.9 ps slew at TT,
(``CLOCK_LEAF_SPAN``)                         on a leaf of 20 registers over 59 um
Clock balance on the extracted wires at the   registers at ports up to 76.1 ps early (south
start of the ECO stage (``eco_clock.tcl``)    band) and 58 ps late (north band) at SS
Repair buffers off the rows moved to their    119 slew misses, a BUFx2 legalized 200 um
drivers as BUFx16f (``repeater_util.tcl``)    from the wire it was to cut
Hold repaired at SS in the ECO stage          hold -7.9 ps at SS on the pass-through
============================================  ============================================

Placement and clock tree
------------------------

The die is 366.336 x 235.440 um as before. The tree stage added 674 buffers to split
long clock nets (299 in run top_route_7), padded branches with 292 delay buffers and 11
early leaves, and left the top's registers from 421.6 to 509.0 ps at SS (87 ps, against
420.4 to 541.9 ps in run top_route_7, both on placement estimates) and from 256.5 to
326.7 ps at FF. Its repair added 6,203 hold buffers
(7,054 in run top_route_7) and ended at +23.2 ps of setup and -0.1 ps of hold on
placement estimates.

Global route
------------

The repair on the first global route ran 47 minutes and moved 857 repair buffers that
had landed off the rows to their drivers. The final global route::

    M2             1133747        240142           21.18%             2 /  0 / 29
    M3             1353410        346718           25.62%             0 /  0 /  0
    M4             1048573        297556           28.38%             7 /  0 / 4546
    M5              938015        243217           25.93%             2 /  9 / 7137
    M6             1115075        227849           20.43%             5 /  1 / 3365
    M7             1688235        157867            9.35%             1 /  8 / 2834
    Total          7277055       1513349           20.80%            17 / 18 / 17911
    worst slack max -107.64
    worst slack min -31.21

Setup on the global route is 74 ps worse than run top_route_7's (-33.4 ps); hold is
10 ps worse (-21.5 ps).

Detailed routing
----------------

Five rounds of detailed routing took 63 minutes and left no violation (28,670, 5,335,
4,314, 274, 0).

ECO round
---------

The first attempt at the round stopped in its detailed routing::

    [ERROR DRT-0222] Pin clkbuf_4_1__f_clock_east/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_4_0__f_clock_east_split0/Y is not visited by any guide

The clock balance had fed every leaf of these two buffers one level higher, which left
each driving a net with no load, and such a net gets no route guide. The balance now
removes a parent buffer left without load (commit 9f509ab), and the ECO stage ran again
from its extraction, on 12 threads. The figures below are this second attempt's.

On the extracted wires at SS, before the ECO::

    [INFO FLW-0924] after routing: worst setup -116.6 ps, worst hold -26.6 ps at SS
    [INFO FLW-0960] after routing: mean arrival 491.4 ps at SS, registers at ports up to 91.1 ps from it, 580 over 47.1 ps

The clock balance padded 30 early leaves with 67 delay buffers, fed 15 late leaves one
level higher and removed the 2 parent buffers that this left without load, which on the
old parasitics put every register at a port within 39.9 ps of the mean. The round then
moved 24 ``scan_out`` buffers back to their pins, repaired 384 slew misses (410 buffers,
of which 212 had landed off the rows and went to their drivers as BUFx16f), setup on 4
endpoints and hold at SS, and hold on 955 endpoints at FF (776 buffers), each on the
parasitics of the routed database before the round::

    [INFO FLW-0924] after routing: worst setup -114.5 ps, worst hold -14.3 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 9.8 ps, worst hold -14.3 ps at SS
    [INFO FLW-0924] after hold repair at the slow corner: worst setup 9.8 ps, worst hold 2.3 ps at SS
    [INFO FLW-0924] after hold repair: worst setup 87.2 ps, worst hold 4.0 ps at FF

Its detailed routing stopped once on a pin without access point and ran again in the
same session with that cell's nets freed, as the stage allows::

    [WARNING FLW-0928] Detailed route stopped on pins without access point ({u_pass.pass_out\[385\]$_DFF_P_/SE}): 5 nets freed, routing again

The second route did not converge. Its violations went 30,140, 7,603, 6,937, 6,340 and
then stayed at 6,321 for six rounds, 4,113 of them shorts between signal nets spread over
the die, and the stage went on to the GDS with them. In run top_route_7 the same route
went from 23,758 to 0 in eight rounds without a retry. The retry is the suspect, since
it is the one thing the two routes do not share, but this was not shown.

Sign-off on this database
-------------------------

With the 6,321 router violations in it, only timing, clocks and electrical were run
(``signoff run ... --only slack,clocks,electrical``, run so9_timing). The shorted nets'
parasitics are not those of a clean route, so these figures show the direction of the
fixes, not their final values:

==========================================  =======================  =====================
Item                                        run top_route_7          run top_route_9
==========================================  =======================  =====================
Setup, SS                                   -28.6 ps (1 endpoint)    +3.6 ps
Hold, SS / TT / FF                          -7.9 / -1.5 / -5.2 ps    -20.8 / -27.1 / -38.9 ps
Registers at ports from the mean, SS        76.1 ps (783 over)       within 47.1 ps
Same, TT / FF                               48.5 ps / pass           pass / 47.4 ps (5 over)
Clock slew at TT                            111.9 ps (79 pins)       79.9 ps (3 pins)
Slew over 320 ps at SS                      119 pins, 860 ps         103 pins, 1,086 ps
==========================================  =======================  =====================

The FIFO's replicated read select removed the setup miss, and the clock balance brought
the registers at ports within the bar at SS and TT and to 0.3 ps of it at FF. The slew
misses are not fixed. The worst, ``wire15422`` to ``wire4341``, is a BUFx16f in the
north band at x = 171 um driving 270 um of wire to the payload delay line in the east
column. A strong driver does not shorten the wire's own RC delay, so such nets need
repeaters along their path in the bands, not at their driver (design review IM-10,
open). The hold misses at FF are on the coded registers (``u_output.check`` to
``u_output.coded_data``), whose leaves the balance fed a level higher, and one ECO round
did not repair them on the new wires.

Third and fourth attempts
-------------------------

Run top_route_9b ran the ECO stage again on a copy of the routed database, on 12
threads, with the nets of ``u_pass.pass_out[385]`` freed before the first route
(``ECO_FREE_CELLS``, commit 005d28d) and the default two rounds. The first round's route
needed no retry and converged (23,851, 1,323, 626, 37, 1, 1, 0). On its extracted wires
the second round started from +1.9 ps of setup and -20.6 ps of hold at SS and -31.7 ps
of hold at FF, and repaired 155 slew misses (130 buffers, 95 of them moved to their
drivers), hold at SS (15 buffers) and hold at FF (333 buffers). Its route then stopped
on another scan enable pin without access point (``u_fifo.g_entry[0].data[309]/SE``),
retried in the same session, and stalled again: 16,929, 7,446, 7,054, 6,789 and then
6,787 for six rounds. Both stalled routes followed a retry and the one clean route did
not, so the retry in the same session is what breaks the route. The run was stopped
there.

Run top_route_9c takes the second round's repaired database (``round2_setup.odb``)
and runs the round's hold step in a fresh session, with both cells' nets freed before
the first route, then the stage's extraction and checks, and finishes the flow.

Result of run top_route_9c
--------------------------

The fresh session's route converged without a retry (9,992, 643, 277, 18, 6, 6, 0), and
the flow finished the GDS. The stage's own check on the extracted wires read -102.7 ps
of setup and +5.9 ps of hold at SS, and +131.7 ps of setup and -8.2 ps of hold at FF.
The full sign-off of this database (``signoff run signoff/dunlin_fec.toml --record``, on
14 threads) ends::

    SIGNOFF FAIL dunlin_fec (not signed off): 24 passed; failed: levels; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, record

Routing, DRC (178 windows), LVS, equivalence, function, coverage, mutants, gate-level
simulation and the rest pass. The one failure not on the pending list is ``levels``,
which finds both partitions' sign-off reports older than the FIFO's RTL change::

    fail fec_slice: build/signoff/fec_slice/report.json says PASS, but changed since: rtl/fec_top_fifo.sv

The partitions' own databases do not change. Their sign-off, run again, gives SIGNOFF
PASS for fec_slice (29 passed) and fec_seq (28 passed), after which ``levels`` passes on
the top (``--only levels``, 2 of 2). The full top run was not repeated, so its recorded
verdict stayed FAIL at first; with the renewed reports its checks are all passed or open.

The full sign-off of run top_route_9c was then repeated with the renewed partition
reports (``signoff run signoff/dunlin_fec.toml --record -j 12``, signoff 1.6d, run
so9c_record2)::

    SIGNOFF OPEN dunlin_fec (not signed off): 25 passed; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, record

Every open item is on the pending list with the same figures as above; the IR row's
premise still holds (4.19% VDD and 3.95% VSS at u_slice3's centre row). Timing, clocks and electrical are
summarized below against run top_route_7.

====================================  ==========================  ==========================
Item                                  run top_route_7             run top_route_9c
====================================  ==========================  ==========================
Setup, SS                             -28.6 ps (1 endpoint)       -102.7 ps (1 endpoint)
Hold, SS / FF                         -7.9 ps (2) / -5.2 ps (15)  pass / -8.2 ps (17)
Registers at ports from the mean, SS  76.1 ps (783 over)          42.9 ps (pass)
Same, TT / FF                         48.5 ps (31 over) / pass    45.5 ps / 48.0 ps (9 over)
Clock slew at TT                      111.9 ps (79 pins)          79.6 ps (3 pins)
Slew over 320 ps at SS                119 pins, 860 ps            74 pins, 1,220 ps
Router violations after the ECO       0                           0
====================================  ==========================  ==========================

The setup miss is a single path, ``u_row.row_data[44]`` to ``u_output.payload_delay[44]``,
one of the payload nets that run from the row registers in the north band to the
payload delay line in the east column, and the slew misses lie on the same kind of
net: a BUFx16f at the driver's end does not cut the RC delay of 200 to 270 um of wire.
These nets need repeaters at planned sites in the bands along their path (design review
IM-10, open). The clock balance brought the registers at ports within the bar at SS and
TT. At FF the coded registers, whose leaves were fed a level higher, come 48.0 ps after
the mean, 0.9 ps over (IM-8, open), and three FIFO clock pins remain over the clock slew
bar at TT.

Rebuilding
----------

Run top_route_9c was made in three sessions: the build up to detailed routing (run
top_route_9), the ECO stage with ``ECO_ROUNDS=2`` and the first cell freed (run
top_route_9b, stopped in its second round's route), and the second round's hold step
in a fresh session with both cells freed, followed by the stage's extraction and checks
and ``make final-dunlin_fec``. The nearest single command from the committed files is::

    make final-dunlin_fec SOUTH_BAND=25 ECO_ROUNDS=2 \
        "ECO_FREE_CELLS=u_pass.pass_out?385?* u_fifo.g_entry?0?.data?309?*"

which frees both cells in both rounds, so its database is not the same bit for bit.
Until the ECO stage restarts its route in a fresh session after a pin without access
point, a route that meets one can stall as runs top_route_9 and top_route_9b did.

Own checks on run top_route_9c: scan shift through all 8 chains, the floorplan check and
the placement check pass; SLVT is 0.8% of the top's 41,879 cells; the cells as placed
over the hierarchy are 122,904, 1.6% over the specification's 121,000 (pass). The top's
own IR check reads 0.922% on VDD and 0.895% on VSS (at most 1%), and 1.680% and 1.569%
with the slice's own (at most 3%), both passing. Flat timing of the whole hierarchy
fails only on the top's own misses, the same as sign-off's (setup -102.7 ps on
``u_output.payload_delay[44]``, hold -8.2 ps at FF on ``u_fifo.g_entry[5].data[409]``),
and inside the partitions it passes, with hold inside the slices at +6.1 ps at FF.
