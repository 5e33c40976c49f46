Top level: the assertions' arming, and the crossings moved to free M7 columns (runs so15d, top_route_16, top_route_16b and top_late_16c)
========================================================================================================================================

Run top_route_15c (run record *Top level: clock trunks, crossing repeaters and the bands'
balance*) passed slack and clocks at sign-off but failed gate-level simulation with the
first of sign-off's random power-up states, on an assertion that armed too early
(sign-off so15c), and kept 14 slew pins at SS up to 428.3 ps on the pass-through's
second-stage crossings of S1.

The assertions' arming
----------------------

Commit 24a1157 arms the checks of the slice, the sub-encoder and the top's FIFO only once
``reset_n`` has been low for two cycles in a row, the minimum reset length of
*Dunlin-FEC specification* (Reset), in place of one cycle (*Dunlin-FEC verification*,
Assertions in the RTL). The assertions' conditions are unchanged. On that commit:

=====================================  ===============================================
Run                                    Result
=====================================  ===============================================
fec_slice sign-off (so_slice_arm)      SIGNOFF PASS, 28 passed, on the slice's database
                                       of run slice_rebuild (gatesim 20 of 20, mutants,
                                       coverage, rtl, equiv pass)
fec_seq sign-off (so_seq_arm)          SIGNOFF PASS, 27 passed, on run seq_pins_slew10
dunlin_fec function checks             lock, design, bench, coverage, mutants pass
=====================================  ===============================================

Synthesis drops the checks, but the change moves Yosys's internal numbering: a synthesis
of commit 24a1157 maps the slice to 12,408 cells and the top to 23,112, against 12,414
and 23,106 in the databases of record, which were built before it. The netlists are
equivalent; sign-off's ``rtl`` and ``equiv`` checks prove each database against the
current RTL. The databases are not rebuilt for it.

Sign-off of run top_route_15c on the current RTL (run so15d)
------------------------------------------------------------

``signoff run signoff/dunlin_fec.toml -j 6 --record`` on commit 24a1157, with the clocks
pending row taken out and the electrical row set to this database's figures:

=========================  ===================================================================
Check                      Run so15d on run top_route_15c
=========================  ===================================================================
slack                      PASS, 30 of 30 items (setup +4.5 ps at SS, hold +4.0 ps at the
                           worst corner)
clocks                     PASS, 10 of 10 items: registers at ports within 28.2 ps of the mean
                           at SS (at most 47.1), clock slew at most 43.3 ps at TT (60)
gatesim                    PASS (three random power-up states and all ones, synthesized and
                           final netlists)
electrical                 open: 14 slew pins at SS, 13 at TT and FF, up to 428.3 ps
                           (``wire3932/A``), on the pass-through's second-stage crossings
ir                         open (``tool:`` row): 4.16% (VDD) and 4.18% (VSS) at ``u_slice1``
drc, lvs, routing, equiv   PASS
levels                     PASS (the partitions' sign-offs above)
verdict                    SIGNOFF OPEN, 28 passed; open ir and electrical
=========================  ===================================================================

The project's own checks on it (``SIGNOFF_DIR`` at run so15d): SLVT 238 of the top's
42,557 cells (0.6%), 123,582 cells as placed over the hierarchy (+2.1% against 121,000),
the top's IR drop 0.709% (VDD) and 0.667% (VSS) with the partitions' power spread along
their pins, 1.465% and 1.339% with the slice's own; all pass. Flat timing fails on two
endpoints at FF: hold on ``u_output.check[261]`` (-1.7 ps flat against +4.0 ps on the
partitions' views) and on ``u_slice0/read_addr_q[2]/SI`` inside the slice (-0.4 ps flat
against +5.9 ps in the slice alone).

Run top_route_15c, signed off as run so15d, replaces run top_route_13b as the top's
database.

Where the crossings' wire went
------------------------------

A probe of run top_route_15c's routes (the routed M7 wires that cross a line, by 2 um of
x; a fresh global route of the whole database with the ECO's layer settings) shows why
the 14 crossings read so high:

- Each is one net from a BUFx16f in the south band to a BUFx12 in the north band, with
  the two cells in one column. The worst, ``crossing_repeater_net17789``, runs its M7 at
  x 88.2 um, 32 um west of that column, and jogs back on M6 at y 22 um and on M6, M4, M3
  and M2 along the north band's top edge: 223 um of M7 and about 100 um below it, about
  5.5 kOhm and 58 fF at SS.
- At S1's north edge (4 um inside it) the columns over its east part, x 100 to 132 um,
  hold 52 to 79% of their free M7 tracks in routed wires, those over its west part 20
  to 45%, and the columns that the detoured routes took 35 to 36%. At mid-height the
  same columns hold 4 to 6 wires a um. The fresh global route puts 46 to 66 M7 guides in
  4 um over S1's east part from about 150 um up to the edge, at or over its capacity
  there, and routes the worst crossings' M7 30 to 57 um west as well.

So the straight column was full near the partition's north edge, and the jog that the
router made in its place ran on the thin layers.

Round 9 (run top_route_16)
--------------------------

Commit 9da0d33: each crossing without a repeater site whose M7 column at the
partition's edge is fuller than 45% of its free tracks moves, driver and load buffer
both, to the nearest column within 60 um over partitions of the same height or a
channel (``crossing_columns`` in ``repeater_util.tcl``, ``CROSSING_COLUMN_*``), so that
its M7 runs straight and the jog falls on the short nets that the buffers drive.
``ECO_ROUNDS`` = 9. ``make eco-dunlin_fec ECO_FIRST_ROUND=9`` and ``make
final-dunlin_fec`` on a copy of run top_route_15c's folder, 8 threads.

- Clock step: registers at ports within 28.2 ps at SS; nothing added or moved.
- Setup step: 21 long nets near a limit without a path on rows; 20 crossings moved to
  columns at x 74 to 90 um (from 94 to 130 um); setup +4.5 ps before and +35.5 ps
  after repair; 41 new or resized cells placed, 70 nets and those of 23 neighbouring
  cells routed again.
- Hold step: +4.0 ps at FF, nothing to repair. Route: 1,999 violations to none in 6
  passes.

Sign-off's clocks, electrical and slack checks on the result (run so16_quick,
``--only``): clocks PASS at every corner; 2 slew pins at SS only, ``wire3876/A`` at
326.1 ps and ``wire5096/A`` at 322.2 ps (TT and FF pass); setup -6.7 ps at SS on 3
endpoints (``u_fifo.g_read[0].read_index[1]`` to ``u_row.row_data[496]``, -13.7 ps in
all); hold passes. The worst crossing before, ``crossing_repeater_net17789``, now runs
190.6 um of M7 and 21 um below it. ``wire3876``'s crossing runs straight too (189.6 um
of M7, 24 um below it) and still reads 326.1 ps: a straight crossing of S1 is at the
limit. ``wire5096`` is another net, from the south band under SEQ's column to the north
band, with 77 um of M7 and 63 um of M5, 49 um of M3 and 20 um of M2. The setup miss is
the FIFO-to-row path that the rounds before had repaired; the setup step's estimate of
the worst path was +35.5 ps, and the moved buffers' nets now cross the north band above
S1 towards their registers.

.. figure:: ../doc/images/dunlin_fec_top_route_16.png
   :width: 700px

   Run top_route_16 after its final stage.

Round 10 (run top_route_16b)
----------------------------

Commit 16b8098: the crossings without a repeater site also get double spacing on M6
and M7 (``crossing_ndr``, rule ``crossing_2s``), since most of a straight crossing's
capacitance is to the wires beside it, and a tenth round repairs setup again.
``ECO_ROUNDS`` = 10.

``make eco-dunlin_fec ECO_FIRST_ROUND=10`` and ``make final-dunlin_fec`` on commit
16b8098, from round 9's result in the same folder, 8 threads (round 9's final database
was kept aside).

- Clock step: registers at ports within 28.3 ps at SS; nothing added or moved.
- Setup step: 6 long nets near a limit without a path on rows (``net3601`` and 5
  crossings, ``wire3876``'s and ``wire5096``'s among them); none moved, since their
  columns had room; all 6 given the rule ``crossing_2s``; setup -6.7 ps before and
  +6.1 ps after repair (3 cells resized); 18 nets routed again.
- Hold step: +3.7 ps at FF before, +4.0 ps after, with 1 cell. Route: 915 violations
  to none in 6 passes.

The stage's last look: setup +10.5 ps and hold +12.7 ps at SS, hold +3.8 ps at FF, no
slew pin over the limit. Sign-off's clocks, electrical and slack checks on the result
(run so16b_quick, ``--only``): slack PASS, 30 of 30 items (setup +10.5 ps at SS, hold
+3.8 ps at FF); clocks PASS, 10 of 10 items (registers at ports within 27.9, 28.8 and
38.2 ps of the mean at SS, TT and FF); electrical passes every item at every corner, and fails only on its pending
row, which has nothing left under it. The row was taken out of ``signoff/pending``
before the full sign-off below.

Sign-off of run top_route_16b (run so16b)
-----------------------------------------

``signoff run signoff/dunlin_fec.toml -j 6 --record`` at commit a32338b, with the
electrical pending row taken out (committed in 830e294):

=========================  ===================================================================
Check                      Run so16b on run top_route_16b
=========================  ===================================================================
slack                      PASS, 30 of 30 items (setup +10.5 ps at SS, hold +3.8 ps at FF)
clocks                     PASS, 10 of 10 items: registers at ports within 27.9, 28.8 and
                           38.2 ps of the mean at SS, TT and FF (at most 47.1)
electrical                 PASS: slew, capacitance and fanout within their limits at every
                           corner in both modes
gatesim, bench, mutants,   PASS
coverage, equiv, rtl
routing, lvs               PASS: 0 opens, 0 shorts, 0 router violations of 45,145 nets
drc                        PASS: 258 rules on 173 of the die's 864 windows (the deck's
                           sample), 0 cells or wires missing from the GDS
ir                         open (``tool:`` row): 4.16% (VDD) and 4.18% (VSS) at ``u_slice1``
levels, goals              PASS (the partitions' sign-offs on the current RTL; die area
                           83,443 um2 against at most 83,500)
verdict                    SIGNOFF OPEN, 29 passed; open ir alone
=========================  ===================================================================

The project's own checks on it (``SIGNOFF_DIR`` at run so16b): SLVT 240 of the top's
42,559 cells (0.6%), 123,584 cells as placed over the hierarchy (+2.1% against
121,000), the top's IR drop 0.709% (VDD) and 0.667% (VSS), 1.467% and 1.340% with the
slice's own; all pass. Flat timing fails on one endpoint at FF: hold on
``u_output.check[261]``, -1.8 ps flat against +3.8 ps on the partitions' views, a path
launched in a slice; ``u_slice0/read_addr_q[2]/SI`` reads 0.0 ps flat (+5.9 ps in the
slice alone).

.. figure:: ../doc/images/dunlin_fec_top_route_16b.png
   :width: 700px

   Run top_route_16b after its final stage.

What this decided
-----------------

- An assertion that arms on one low cycle of a pipelined reset can fire on a random
  power-up; arming on the specification's minimum reset length fixes it without
  touching the logic.
- The crossings' slew came from their route, not their driver: with the column full
  at the partition's edge, the router went round on thin layers. Chosen from the routed
  wires, a column with room gives a straight crossing, and double spacing takes the
  last straight ones under the limit.
- Run top_route_16b, signed off as run so16b, is the top's database: every sign-off
  check passes but the ``tool:`` IR row.

Late revision on run top_route_16b (runs top_late_16b and top_late_16c)
-----------------------------------------------------------------------

``make eco-late-dunlin_fec LATE_THREADS=6`` in run top_route_16b's folder.

- First attempt (commit 16b8098's late flow): under the revision's constraints the
  base read client inputs -1.2 ps and coded outputs +220.2 ps at SS, and -19.0 and
  +112.2 ps on placement estimates once the coded pins stood on the east edge (1.164 to
  82.860 um from its south end). The port chains' repair resized 9 cells to +2.8 ps and
  then stopped OpenROAD on RSZ-0074: a buffer on the client input buffer ``input1``'s
  net needs the global router's tree of that net, which reached one of its two pins.
- Run top_late_16b (commit fb77951): the repair resizes only (``-skip_buffering``); 24
  resize moves (12 to a faster threshold voltage) gave the client inputs +20.1 ps
  estimated. The route held the 1,551 routed clock nets and put every clock wire back
  unchanged; it ended with 17 metal spacing markers, all between a supply rail and a
  held clock wire (M1 and M2, at the FIFO entry clock nets and the south band's clock
  tap), as on run top_late_13b. The revision's timing look: client inputs +27.8 ps and
  coded outputs +149.9 ps at 470 ps, coded port drivers at most 84.6 um from the east
  edge. ``make eco-late-report-dunlin_fec``: 12 cells resized, none added or moved
  (0.03% of the top's cells, at most 10%), no register added or removed, 516 pins moved,
  the clock tree's 1,633 cells and 1,551 nets unchanged, the mean clock arrival at SS
  567.1 ps against 566.8 ps in the base (LATE REPORT PASS).

Sign-off of the revision (run so_late16b, ``signoff/dunlin_fec_late.toml``) with the
clocks pending row taken out (the base's clocks pass): SIGNOFF FAIL, 28 passed. Slack,
clocks, frozen, routing, LVS, DRC and the function checks pass; open are ir (the
``tool:`` row) and one slew pin at SS, ``output1491/Y`` at 324.3 ps, a coded output
buffer (BUFx2) whose net now runs to the east edge; and levels fails, because the
partitions' late revisions had last been signed off before the assertions' change.
Both were signed off again on the current RTL (runs so_slice_late_arm, SIGNOFF PASS 30
passed, and so_seq_late_arm, SIGNOFF PASS 29 passed).

A slew margin of 20% in the port chains' repair on placement estimates found nothing to
repair (the routed net reads longer than its estimate), and was taken back. The
revision now ends with a slew step on its routed database (``flow/late/eco_slew.tcl``,
commit 6e7dc11): each coded output driver over 288 ps at SS on the revision's own
extraction steps up one buffer size at a time, is legalized with all other cells locked,
and has its nets routed again with the clock wires held. On a copy of run top_late_16b's
folder, by the rule's own commands from that step on (run top_late_16c), it resized 6
BUFx2 to BUFx3 (``output1491``: 324.3 to 220.4 ps; the others from 289.6 to 310.5 ps to
about 200 ps), and the route ended with the same 17 spacing markers.

=======================================  =============================================
Sign-off of the revision                 Result
=======================================  =============================================
run so_late16b2 on run top_late_16b      SIGNOFF OPEN, 29 passed; open ir (``tool:``
(after the partitions' late sign-offs)   row) and electrical (``output1491/Y`` at
                                         324.3 ps at SS, on a pending row)
run so_late16c on run top_late_16c,      SIGNOFF OPEN, 30 passed, open ir alone; slack
``--record``, the electrical row taken   (setup +10.5 ps, hold +3.8 ps), electrical,
out                                      clocks, frozen, routing, DRC, LVS, levels and
                                         the function checks pass
=======================================  =============================================

Run top_late_16c is the top's late revision. Its report (``make eco-late-report-dunlin_fec``
on the copy): 18 cells resized, 3 of them moved by legalization, none added (0.04%), no
register added or removed, 516 pins moved, the clock tree unchanged (LATE REPORT PASS);
client inputs +27.8 ps and coded outputs +147.8 ps at 470 ps.
