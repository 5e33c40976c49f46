Release build: make signoff from a clean checkout (run release_25723e1)
=======================================================================

The databases of record were built in steps over several commits (run records *Top level:
the assertions' arming, and the crossings moved to free M7 columns* and *Top level: the
partitions' hold derate, and a crossing routed again beside a hold buffer*). This build
rebuilds every level from a clean checkout by one command.

Set-up
------

- A clone of commit 25723e1 in a folder of its own, with its ``build/`` a link to an
  empty folder on the cache disk and the locked limits beside the clone (so that
  sign-off's ``lock`` check compares them; without them it reads N/A).
- ``SIGNOFF_RELEASE=1 make signoff NUM_CORES=8``, started at 00:07 UTC. Every OpenROAD
  step runs at 8 threads; the two partitions build side by side, each at 8.
- Two earlier starts, at commits 790d8a9 and c4d8ce3, were stopped in their first hour,
  each when a flow fix for the top (the partitions' hold derate, then the neighbours'
  long nets) was committed, so that the build carries both.

Partitions
----------

==========  ===================  ===========================================================
Level       Build                Sign-off of the build (``signoff run -j 4``, beside the
                                 build, outputs kept outside it)
==========  ===================  ===========================================================
fec_seq     875 s                SIGNOFF PASS, 28 passed: the same figures as run
                                 seq_pins_slew10 (setup +29.0 ps, hold +7.4 ps, cell area
                                 2,421.4 um2, wire length 80,809 um)
fec_slice   2,378 s              28 passed, failed ``record`` alone: setup +14.2 ps and hold
                                 +0.8 ps at SS (+4.5 ps at FF), slew, DRC, LVS, IR, gatesim
                                 and mutants pass; cell area 2,329.1 um2 and wire length
                                 162,950 um against run slice_rebuild's recorded 2,387.7 and
                                 175,270
==========  ===================  ===========================================================

The slice's flow and RTL changed after run slice_rebuild was built at commit 8c3784a:
its ECO scripts moved into the common flow with the top's (``eco_hold.tcl``,
``eco_util.tcl``), the clock helpers moved out of ``post_cts.tcl``, its floorplan and
first global route scripts changed for the utilization attempts, and the assertions'
arming changed the RTL's synthesis numbering (12,408 cells against 12,414). A clean
build therefore gives another slice. Its figures must be recorded (``SIGNOFF_RECORD=1``, commit
c008376) before a sign-off of the build can pass ``record``. Its hold margin at FF
inside the slice, +4.5 ps at ``gen_check[1].addr_q[0]/SI``, is below the 6 ps that the
slice's ECO aims for, because the ECO's reroute after the hold repair took 1.6 ps of it;
flat timing at the top reads hold inside a slice up to 6 ps worse than the slice alone.

Top
---

==============================  ==========  =============================================
Step                            Finished    Result
==============================  ==========  =============================================
synthesis to detailed placement 00:50
clock tree                      00:56
repair on a first global route  01:13
global route                    01:18       22,521 overflows (as in earlier runs; the
                                            detailed route clears them)
detailed route                  02:04       45.7 minutes, 18.8 GB at its peak
ECO round 1                     05:38       after routing: setup -35.1 ps and hold -45.0
                                            ps at SS; registers at ports up to 106.4 ps
                                            from the mean, 40.3 ps after the bands'
                                            balance (7 delay buffers); 124 band
                                            repeaters and 1 crossing repeater, 8
                                            crossings moved to M7 columns with room;
                                            hold -43.7 ps at FF with the partitions
                                            derated, +4.0 ps after repair; 1,926 cells
                                            placed, 1,818 neighbours freed (88 long
                                            nets of theirs kept), 2,928 nets routed
                                            again; the route stopped on a pin without
                                            access point
                                            (``u_fifo.g_entry[5].data[52]/SI``,
                                            DRT-1231) and runs again with its nets
                                            freed, as the stage provides; that route's
                                            first pass left 26,585 violations (03:58);
                                            the build was stopped there and the route
                                            ran again from its start (below), 0
                                            violations
ECO round 2                     (running)   after round 1's route: setup -146.6 ps and
                                            hold +0.2 ps at SS; +5.0 ps and +2.0 ps
                                            after repair; 2 crossings moved to M7
                                            columns; 51 cells placed, 155 nets routed
                                            again
==============================  ==========  =============================================

Round 1 took 71 minutes to its first route and more than 2 hours with the route again,
so the ten rounds run past the end of the working period in which the build started.
The build is stopped there and taken up again by running the same command in the same
clone: every finished stage is kept, and the ECO stage resumes after its last finished
round (commit 790d8a9). The first stop came in round 1's second route. Commit 91bab57
then made the stage resume at the session where it stopped: each finished session of a
round leaves a marker, and the sessions are deterministic at a fixed thread count. The
clone was brought to that commit (the only flow change since 25723e1), the markers of
round 1's four sessions that had finished before the stop were set by hand from their
complete logs and databases, and the build resumed at 04:27 with
``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1 make signoff NUM_CORES=8``. Make rebuilt nothing
before the ECO stage, which ran round 1's second route from its start.

Commit 263eb19 then changed the ECO's last round (the ``scan_in`` ports' hold shift,
run record *Top level: the partitions' hold derate, and a crossing routed again beside
a hold buffer*). Rounds 1 to 9 run the same on it, so the clone was brought to it as
well, and the build was stopped at 05:38, right after round 1 finished, and started
again with the same command so that make reads the new setting. From round 2 on, the
build runs on the flow of commit 263eb19.

The build was lost with its machine during ECO round 5: the cache disk that held the
clone and its build did not carry over, so rounds 2 to 4 left no figures here beyond
round 2's start above.

Second build
------------

A fresh clone of commit 0f0541a on the new machine, with the same command and 8
threads, started at 16:20 UTC on the next working day. Commit 8b880c3, which changes the
late revision's slew step and the checks after the build and nothing that the partitions
or the top's base use, was pulled into the clone during the top's first detailed route.

==========  ===================  ===========================================================
Level       Build                Result
==========  ===================  ===========================================================
fec_seq     1,030 s              signed off beside the build (run so_seq_rel, ``-j 4``):
                                 SIGNOFF PASS, 28 passed, the same figures as run
                                 seq_pins_slew10 (setup +29.0 ps, hold +7.4 ps, cell area
                                 2,421.4 um2, wire length 80,809 um)
fec_slice   3,096 s              signed off by the build with ``--record`` (311 s):
                                 SIGNOFF PASS, 28 passed, the same figures as the first
                                 clean build's slice (setup +14.2 ps, hold +0.8 ps at SS
                                 and +4.5 ps at FF, cell area 2,329.1 um2, wire length
                                 162,946 um)
dunlin_fec  (running)            clock tree 17:26, repair on a first global route 17:55,
                                 global route 18:02; the detailed route was killed for
                                 want of memory at 18:51 (below), and runs again from
                                 19:02
==========  ===================  ===========================================================

The top's first detailed route had reached its third iteration (6,834 violations, 18.6
GB) when the kernel killed it for want of memory. Beside it ran two stand-alone DRC
checks of the sequencer (``drt::check_drc``, run record *Late revision: the slew step on
every signal net*), which took about 15 GB each. The build went on to the partitions'
sign-off, was stopped, and was started again with the same command, which ran the
route again from its start. Nothing else that big runs beside the top's routes.

The route run again took 61 minutes (18.7 GB at its peak) and ended with 88
violations, 37 of them shorts, on M2 to M6 (``5_route_drc.rpt``; nets such as
``mem_word[501]`` and ``cross_chunk[473]``). ECO round 1 then started at 20:06 and read its
input as::

    [INFO FLW-0924] after routing: worst setup -31.6 ps, worst hold -39.1 ps at SS
    [INFO FLW-0960] after routing: mean arrival 518.0 ps at SS, registers at ports up to 107.5 ps from it, 719 over 47.1 ps
    [INFO FLW-0951] Bands balanced at their trunks with 8 delay buffers

against -35.1 ps, -45.0 ps, 106.4 ps and 7 delay buffers in the first clean build. The
two builds ran the same flow files for the top's base at 8 threads, with partitions
equal to the figure, yet they differ already at global route (23,207 overflows against
22,521). So the top's flow does not repeat exactly from one machine to the next, and
the rounds' figures will differ from the first build's. The first build's databases
were lost with its machine, so where the two first part cannot be found.

On this machine the top's flow does repeat exactly. A second clone of the same commit
(run top_det_check), given copies of this build's two partition abstracts, ran the
top's synthesis, floorplan, placement, clock tree, repair on a first global route and
global route at 8 threads beside the ECO stage. Every database and file that it wrote
equals this build's byte for byte (``md5sum`` of ``1_2_yosys.v``, ``1_synth.v``, each
``2_*`` and ``3_*`` database, ``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and their
SDCs), except ``5_0_grt_repair.odb``, whose log matches this build's line for line but
for the run times and whose successor ``5_1_grt.odb`` is equal. The difference between
the two builds therefore lies in the machines, not in the flow's files; the first
machine's processor was not recorded.

Round 1 in the second build, from its sessions' logs:

=========================================  =================================================
Session                                    Result
=========================================  =================================================
setup at SS                                setup -23.5 ps and hold -48.4 ps after the
                                           clock padding; +6.4 ps and +2.0 ps after repair;
                                           1,342 cells placed, 2,158 nets to reroute
hold at FF                                 hold -34.1 ps, -43.1 ps with the partitions
                                           derated, +4.0 ps after repair; 1,770 cells
                                           placed, 2,713 nets to reroute; the route stopped
                                           on ``u_fifo.g_entry[1].data[0]/SE`` (DRT-1231)
route again (first)                        stopped on ``u_output.coded_data[241]/SE``
                                           (DRT-1231)
route again (second)                       stopped by the end of the working period in its
                                           first iteration; run again from its start in
                                           the next (22:09): 28,666 violations after the
                                           first iteration (28 minutes), then stopped on
                                           ``u_input.word_data[410]/SE`` (DRT-1231) in
                                           the third, 82 minutes in
route again (third)                        23:31 to 01:07: 28,354 violations after the
                                           first iteration, 0 after the eighth (19.7 GB
                                           at its peak)
=========================================  =================================================

Each of the three stops came on the scan enable pin of an unchanged scan flop
(``SDFH``), as the first build's stop did on a scan input pin, and each cost the round
a whole route again: the stage writes the database as it was before the route, with
the stopped cell's nets freed, and routes every changed net again in a fresh session.
The stage allowed three such routes a round (``ECO_ACCESS_RETRIES``), and this round
used all three; a fourth stop would have ended the build. The flow now allows six, and
the clone took that change during round 2 (it reaches the stage's shell only when the
stage starts again, and the late revision's route, which reads the same setting).
Round 1 took five hours of route and repair in all.

Round 2 (from 01:08), from its sessions' logs::

    [INFO FLW-0924] after routing: worst setup -41.4 ps, worst hold 2.4 ps at SS
    [INFO FLW-0924] after the repeaters off the rows were moved to their drivers: worst setup 8.0 ps, worst hold 2.4 ps at SS
    [INFO FLW-0924] before hold repair: worst setup 265.0 ps, worst hold -30.5 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 265.0 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 804 new or resized cells placed, 1339 nets to reroute

against setup -146.6 ps after the first build's round 1 route. Round 2's route took 57
minutes (20.0 GB at its peak) and ended with 0 violations, without a stop.

Round 3 (from 02:09)::

    [INFO FLW-0924] after routing: worst setup -47.6 ps, worst hold 9.1 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 22.3 ps, worst hold 9.1 ps at SS
    [INFO FLW-0924] before hold repair: worst setup 264.5 ps, worst hold 2.8 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 264.5 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 37 new or resized cells placed, 89 nets to reroute

Round 3's route took 61 minutes for its 89 nets (21.3 GB at its peak), with 0
violations. Round 4 (from 03:15)::

    [INFO FLW-0924] after routing: worst setup -58.3 ps, worst hold 9.2 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 20.3 ps, worst hold 9.2 ps at SS
    [INFO FLW-0924] after hold repair: worst setup 265.1 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 1 new or resized cells placed, 1 nets to reroute

Every route so far has taken 50 to 80 ps of setup at SS from the round's figure after
repair (round 1: +6.4 to -41.4 ps; round 2: +8.0 to -47.6 ps; round 3: +22.3 to -58.3
ps), and the worst endpoint after each route is one of the same registers,
``u_row.row_data[481]`` to ``[488]``. Each repair wins it back with few changes: round 4
reports +78.6 ps from one cell given an SLVT twin and pins swapped on four cells. That
is more than such changes give, so the repair's own figure is likely too kind. Not yet
checked: whether a net whose pins the repair swapped keeps its extracted parasitics in
that session (if it loses them, the net is timed with no wire until the next
extraction). The build's last round has no repair after its route, so if this holds,
the top's sign-off reads the route's figure, not the repair's. Round 5's figure after
round 4's route (two nets routed again) will show it.

Run swap_check then tested it on the clean build's sequencer: an OpenROAD session at SS
read its ``6_final.odb`` and ``6_final.spef``, started an incremental global route as the
ECO does, ran ``repair_timing -setup -setup_margin 150`` with resizing and pin swaps
alone (7,100 cells upsized, pins swapped on 2 cells), and reported the four nets whose
pins were swapped, against the same nets in a fresh session::

    net        wire capacitance (fF) before   after the swap
    _10967_    0.7991                         0.0999 (min) / 0.0000 (max)
    _10993_    0.5721                         0.0000
    net1860    1.3141                         1.0035 / 0.8659
    net1861    1.0988                         0.7728 / 0.6472

So a swap drops or cuts the extracted wire of the nets that it touches, and the repair
times them too kindly. Resizing does not: in run resize_check, the same session with pin
swaps off resized 9,764 cells (3,276 of them to their other Vt), and all 2,184 nets on
those cells among the first 4,000 nets of the block kept their wire capacitance to the
figure. The ECO's setup repair now runs with ``-skip_pin_swap``, as the
late revision's repair already did (commit 4fed34a). The clone took the change during
round 4's route, so rounds 5 to 10 of this build run with it; rounds 1 to 4 swapped
pins on 7, 4 and 4 cells (rounds 2 to 4; round 1 none).

The second build was lost with its machine in round 4's route: the next working period
began on a new machine whose cache disk held neither the clone nor its build. No figure
of it after round 4's repair exists beyond those above. Left unrun: the rest of the ECO
stage, the top's final report and GDS, the sign-off of every level, the late revisions
and their sign-off, the project's own checks, and ``signoff run --release``.

Third build
-----------

A fresh clone of commit 1426613 on the new machine (AMD EPYC, 15 cores, 47 GB), with
the locked limits beside it and the same command at 8 threads, started at 04:52 UTC.

==========  ===================  ===========================================================
Level       Build                Result
==========  ===================  ===========================================================
fec_seq     1,282 s              signed off beside the build (run so_seq_rel3, ``-j 4``):
                                 SIGNOFF PASS, 28 passed, the same figures as run
                                 seq_pins_slew10 (setup +29.0 ps, hold +7.4 ps, cell area
                                 2,421.4 um2, wire length 80,809 um)
fec_slice   3,296 s              signed off beside the build without ``--record`` (run
                                 so_slice_rel3): 28 passed, failed ``record`` alone, with
                                 the figures of both earlier clean builds' slice (setup
                                 +14.2 ps, hold +0.8 ps at SS, cell area 2,329.1 um2, wire
                                 length 162,950 um against run slice_rebuild's recorded
                                 2,387.7 and 175,270); the build records them
dunlin_fec  (running)            clock tree 06:02, repair on a first global route 06:36,
                                 global route 06:45 with 23,207 overflows, as in the
                                 second build; detailed route from 06:47
==========  ===================  ===========================================================

The top's global route ends with the second build's overflow count to the unit, so on
this machine the top repeats the second build's, and the second machine's, flow. Its
ECO round 1 would then stop on the same three scan pins and spend about three and a
half hours on routes that stop before the one that finishes. Commit 5ac0f76 names the
three flops in the top's ``ECO_FREE_CELLS``, whose nets round 1 now frees before its
first route (the setting applies to round 1 alone). That route starts from the same
database as the second build's third route again, which routed clean, but in the
hold session rather than in a fresh one. The clone took the commit during the top's
detailed route; since make reads the top's configuration when the stage starts, the
build is stopped once round 1's setup session has finished (its marker kept) and
started again with the same command, so that the hold session reads the new setting.

The build was stopped at 07:45, when round 1's setup session had finished, and started
again at once with the same command. Make rebuilt nothing before the ECO stage, which
kept round 1's first three sessions by their markers and ran the hold session with the
new setting. Round 1, from its sessions' logs::

    [INFO FLW-0924] after routing: worst setup -31.6 ps, worst hold -39.1 ps at SS
    [INFO FLW-0924] after routing: worst setup -23.5 ps, worst hold -48.4 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 6.4 ps, worst hold -48.4 ps at SS
    [INFO FLW-0923] 1342 new or resized cells placed, 2158 nets to reroute
    [INFO FLW-0924] with the partitions derated: worst setup 93.0 ps, worst hold -43.1 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 93.0 ps, worst hold 4.0 ps at FF
    [INFO FLW-0930] ECO_FREE_CELLS: 1 cells match u_fifo.g_entry?1?.data?0??_*, their nets routed again
    [INFO FLW-0930] ECO_FREE_CELLS: 1 cells match u_output.coded_data?241??_*, their nets routed again
    [INFO FLW-0930] ECO_FREE_CELLS: 1 cells match u_input.word_data?410??_*, their nets routed again
    [INFO FLW-0923] 1770 new or resized cells placed, 2727 nets to reroute
    [INFO DRT-0267] cpu time = 08:51:15, elapsed time = 01:13:06, memory = 17664.93 (MB), peak = 20355.98 (MB)

Every figure before the route equals the second build's (the first line is the routed
input, the second the same after the clock session's band balance; the second build's
hold session placed the same 1,770 cells, with 14 fewer nets to reroute, those of the
three flops). The route ran without a stop: 27,960 violations after its first
iteration, 0 after its last, in 73 minutes. Round 1 took 2 hours 29 minutes, from the
end of the base's detailed route (07:41) to 09:10, against about five hours in the
second build.

Round 2 (from 09:11)::

    [INFO FLW-0924] after routing: worst setup -39.3 ps, worst hold 4.1 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 14.3 ps, worst hold 4.1 ps at SS
    [INFO FLW-0924] after the repeaters off the rows were moved to their drivers: worst setup 9.2 ps, worst hold 4.1 ps at SS
    [INFO FLW-0923] 78 new or resized cells placed, 238 nets to reroute
    [INFO FLW-0924] before hold repair: worst setup 265.4 ps, worst hold -24.9 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 265.4 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 603 new or resized cells placed, 1128 nets to reroute

The worst endpoint after round 1's route is again a row register,
``u_row.row_data[488]``, as after every route of the second build, although round 1
swapped no pin. Run row_check traced its worst path (``scripts/path_trace.tcl`` at SS)
in three states: round 1's database after its setup repair on round 1's parasitics
(what that repair saw), round 1's routed database on the same parasitics, and the
routed database on its own extraction (what round 2 read)::

    state                          slack    hold15848  clock_tap_east  capture clock
    after setup repair              86.3 ps  -          115.2 ps        1461.8 ps
    after hold repair and route      9.8 ps  78.5 ps    115.2 ps        1461.8 ps
      (round 1's parasitics)
    after route, own extraction    -39.3 ps  90.3 ps     73.2 ps        1404.7 ps

Two changes take the 126 ps:

- The hold repair at FF put a hold buffer (``hold15848``, HB4xp67) on the register's D
  input, 78.5 ps at SS. The hold session times FF alone, where the path has 265 ps of
  setup, so it cannot see that the buffer takes most of the path's setup at SS. Each
  round's setup repair at SS then wins it back elsewhere on the path.
- The east band's clock came 57 ps earlier at the register. Round 1's clock session
  balanced the bands on the routed wires (three delay buffers on the east trunk); the
  setup session after it gave the 34 clock trunk nets their double spacing rule
  (``CLOCK_TRUNK_NDR``), among them ``clock_trunk_east_net`` and ``net5315``, and the
  route laid them again with it. Their capacitance fell from 24.5 to 15.5 fF and from
  47.9 to 25.8 fF, and the east tap's delay from 115.2 to 73.2 ps. The launch clock (north
  band) came 10 ps earlier. So the balance that round 1 made is undone by its own route,
  on the trunks that it balanced, and paths from the north band into the east band's
  registers lose about as much (47 ps on this one) until the last round balances the
  bands again.

Both are in the flow as it stands, not in this build alone. They explain round 1's loss
without pin swaps. The first would be mended by giving the trunks their rule before the
base's detailed route, so that round 1 balances on the wires that stay, and the second
by timing SS beside FF in the hold session; neither is changed in this build, which
runs the flow of its commit to the end. The states before the route read round 1's
parasitics on a netlist that the repairs changed (OpenROAD's SPEF reader warns of pins
no longer on their nets, over 1,000 times), as the ECO's own sessions do.

Rounds 3 to 5, each from the routed result of the round before it::

    round 3  after routing: worst setup -19.1 ps, worst hold 9.9 ps at SS
             after setup repair: worst setup 5.2 ps; 28 new or resized cells, 118 nets to reroute
             before hold repair: worst hold 2.0 ps at FF; after it 4.0 ps; 21 cells, 63 nets
    round 4  after routing: worst setup -9.2 ps, worst hold 9.8 ps at SS
             after setup repair: worst setup 26.0 ps; 3 cells, 2 nets
             before hold repair: worst hold 4.0 ps at FF; 1 cell, 5 nets
    round 5  after routing: worst setup 32.1 ps, worst hold 9.4 ps at SS
             no setup repair; 0 cells, 0 nets
             before hold repair: worst hold -1.7 ps at FF; after it 4.0 ps; 9 cells, 16 nets

Each route took about an hour however few nets it had (round 5's, 16 nets: 62 minutes),
since the detailed router works over the whole die. Round 6 read the same figures as
round 5 (+32.1 ps setup, +9.4 ps hold at SS, +4.0 ps hold at FF) and changed nothing in
either session (0 new or resized cells, 0 nets to reroute), and its route was running
when the build stopped with the session (13:32).

A round that changes nothing leaves the next round the same database, and only the
last round differs (its clock session and the port shift of its hold repair). Commit
102b8a9 lets such a round skip the router: where no signal or clock net of two pins
or more is without wires and the router's report from the round before is empty, the
hold session writes the database as it stands (FLW-0934, FLW-0935). The same commit
runs each partition's sign-off chain beside the top's build in ``make signoff``. The
clone took the commit, and the build started again at 14:39 with ``SIGNOFF_RECORD=1``
and without ``SIGNOFF_RELEASE``, since the release bars cannot pass while
``signoff/pending`` has rows. Make rebuilt nothing before the ECO stage, which resumed
at round 6's hold session::

    [INFO FLW-0923] 0 new or resized cells placed, 0 nets to reroute
    [INFO FLW-0934] 0 signal or clock nets without wires:
    [INFO FLW-0935] no net to route and no violation in .../eco/round6_drc.rpt: detailed route skipped

Round 7 read and did the same.
So did rounds 8 and 9, and the ten-round stage reached its last round at 14:45, where
the rounds would otherwise have routed until about 19:30.

Round 10 stopped in its clock session, which balances the three clock bands again on
the routed wires::

    [INFO FLW-0952] north band: 5306 registers, mean arrival 543.5 ps at SS
    [INFO FLW-0952] east band: 2629 registers, mean arrival 503.3 ps at SS
    [INFO FLW-0952] south band: 1002 registers, mean arrival 571.8 ps at SS
    Error: eco_clock.tcl, 146 invalid command name "NULL"

Round 1 had named the east trunk's delay buffers ``clock_trunk_east_eco1`` to ``3``, and
the last round asked for the same names, for which ``dbInst_create`` returns NULL. The
band means show why the last round had to add buffers to the east band: the east band, which round 1
delayed by three buffers, arrives 40 ps before the north band and 68 ps before the
south one after the route laid its trunk again with the double spacing rule (run
row_check). Commit 1b46414 gives each delay buffer the first name that no cell or net
has yet. The build ran on meanwhile through the partitions' chains (both SIGNOFF PASS,
their late revisions SIGNOFF PASS, scan shift of both revisions PASS) and the top's own
checks on no top, and was stopped at 15:25 and started again at 15:27 with the same
command. Round 10 then resumed at its clock session::

    [INFO FLW-0951] Bands balanced at their trunks with 4 delay buffers
    [INFO FLW-0960] after the bands' balance: mean arrival 569.9 ps at SS, registers at ports up to 25.8 ps from it, 0 over 47.1 ps
    [INFO FLW-0952] north band: 5306 registers, mean arrival 567.0 ps at SS
    [INFO FLW-0952] east band: 2629 registers, mean arrival 574.8 ps at SS
    [INFO FLW-0952] south band: 1002 registers, mean arrival 571.8 ps at SS
    [INFO FLW-0924] after routing: worst setup 27.3 ps, worst hold 9.4 ps at SS
    [INFO FLW-0968] 4 clock trunk nets given the rule clock_trunk_2s: clock_trunk_north_eco1_net clock_trunk_east_eco6_net clock_trunk_east_eco5_net clock_trunk_east_eco4_net
    [INFO FLW-0949] 8 input ports into a partition held at -20 ps minimum input delay for the hold repair: {scan_in[0]} ... {scan_in[7]}
    [INFO FLW-0924] with the ports into partitions shifted: worst setup 251.9 ps, worst hold -8.0 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 251.9 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 8 new or resized cells placed, 22 nets to reroute
    [INFO FLW-0934] 39 signal or clock nets without wires: ...

(The second line of ``after routing`` is the setup session's, on the balanced bands
before any repair.)

Round 10's route ran clean in 65 minutes (78 violations after its first iteration, 0
after its last; 20.2 GB peak), at 16:40. The stage's look after the last round, on a
fresh extraction::

    [INFO FLW-0924] after the ECO rounds: worst setup 30.6 ps, worst hold 9.4 ps at SS
    [INFO FLW-0924] after the ECO rounds: worst setup 253.2 ps, worst hold 4.0 ps at FF

The worst setup endpoint is ``u_pass.pass_south[514]`` (+30.6 ps), the worst hold at FF
``u_fifo.g_entry[2].data[280]`` (+4.0 ps). The build was stopped at 16:44, in the final
report, and started again with commit 3c0cf48, which runs the top's base checks beside
its late revision's build. The final report's session had written ``6_final.odb``,
``.def``, ``.v`` and ``.spef`` (16:41) and was cut in its closing reports, after its IR
look (0.35% on VSS); make took its outputs as made and streamed the GDS (16:45). The
final report's text reports of this build are therefore incomplete; sign-off reads the
database, the netlist and the GDS, not those reports. The partitions' chains ran again
from the start of the restarted build.

.. image:: ../doc/images/dunlin_fec_release3.png

The top after the ECO stage (``make image-dunlin_fec IMAGE_STEM=6_final``).

The build's results, in its order (``build/signoff_all/summary.txt``), up to the top's
late revision:

==============================  =======  ==============================================
Step                            Outcome  Figures
==============================  =======  ==============================================
signoff-fec_slice               PASS     28 passed, figures recorded (run so_slice_rel3b)
signoff-fec_slice_late          PASS     30 passed
signoff-fec_seq                 PASS     27 passed, figures recorded (run so_seq_rel3b)
signoff-fec_seq_late            PASS     29 passed
partitions' scan shift          PASS     both revisions of both partitions
signoff-dunlin_fec              OPEN     29 passed, open on ``ir`` alone: 4.10% (VDD)
                                         and 4.12% (VSS) at u_slice1, the ``tool:`` row;
                                         setup +30.6 ps SS, hold +4.0 ps FF, port skew
                                         31.5 ps, 0 DRC (run so_top_rel3, 3,900 s at
                                         ``-j 4``)
dunlin_fec-scan-shift           PASS     8 chains of 2,540 to 2,546 flops
xcheck-reset, slvt, cells       PASS     SLVT 0.6% at the top; 120,973 cells as placed
ir-top, ir-drop                 PASS     top 0.789% (VDD), 0.725% (VSS); with the slice
                                         1.544% and 1.352%
dunlin_fec-flat-timing          PASS     worst hold at FF: top +4.0 ps, slices +5.3 ps,
                                         sequencer +7.9 ps; worst setup at SS +47.6 ps
                                         flat at the top
==============================  =======  ==============================================

The top's late revision was built beside the top's sign-off. Its first route (the coded
pins on the east edge, 17:17 to 18:45) ended clean; its slew step resized 9 drivers and
left 394 signal nets over its 288 ps bar, each driven by a partition or a register,
which the step may not change::

    [INFO FLW-0993] 9 drivers resized for slew over 288 ps, 394 signal nets left over it

Its route then ended with 11 markers in the router's report (at most
``ECO_DROUTE_END_ITER`` = 10 iterations), and the revision was extracted, reported and
streamed (run top_late_rel3, 17:17 to 20:24, 11,209 s). Its steps in the same build:

==============================  =======  ==============================================
Step                            Outcome  Figures
==============================  =======  ==============================================
signoff-dunlin_fec_late         FAIL     29 passed; ``slew`` failed at SS on three pins
                                         of one net (below); setup +21.0 ps, hold
                                         +3.95 ps; frozen items unchanged, clocks, DRC,
                                         LVS and routing pass; ``ir`` open on its
                                         ``tool:`` row, 4.10% (VDD) and 4.12% (VSS)
                                         (run so_top_late_rel3, ``-j 8``)
dunlin_fec_late-flat-timing     PASS     SS and FF in both modes: worst hold at FF
                                         +4.0 ps at the top (``u_output.check[315]/SI``),
                                         +5.3 ps in the slices, +7.9 ps in the
                                         sequencer; worst setup at SS +36.9 ps flat
                                         (+21.0 ps on the partitions' views) at
                                         ``u_fifo.client_ready`` (run flat_late_rel3)
dunlin_fec_late-scan-shift      none     running when the machine stopped
late-report-dunlin_fec          none     not started
planted faults, summary         none     not started
==============================  =======  ==============================================

Sign-off's slew items (run so_top_late_rel3), against the limit of 320 ps::

    _24820_/A                                 330.3 ps
    u_output.payload_delay[8]$_DFF_P_/SI      322.4 ps
    u_output.payload_delay[1681]$_DFF_P_/QN   322.4 ps

All three lie on one net, which register ``u_output.payload_delay[1681]`` drives to the
scan input of ``payload_delay[8]`` and to ``_24820_``. The slew step had read the same
330.3 ps on its own extraction and could only report it, since a register keeps its
master::

    [WARNING FLW-0992] _05151_ still at 330.3 ps: driven by register u_output.payload_delay[1681]$_DFF_P_

So the step's extraction and sign-off read this net alike; what the step lacked was a way
to mend a net whose driver it may not resize. The base passes the same check (run
so_top_rel3), so the revision's routes raised the net's slew.

The machine that held the build was replaced while the late scan shift ran (about
21:10). Its folders went with it: the databases, logs and reports of every level, and
the late top's sign-off figures that ``--record`` had written into the clone's
``runs/signoff.csv`` (the rows ``dunlin_fec_late`` in the repository are still those of
an earlier revision; the partitions' rows and the base top's came from this build). The
figures of this record were copied from the build's reports
while it ran; the late revision's scan shift, its report of changed cells and clock
nets and the planted-fault checks have no result.

Fourth build
------------

A fresh clone of commit c8c38c4 on the machine that replaced the third build's (AMD
EPYC, 15 cores, 47 GB), with the locked limits beside it, started at 21:22 UTC with
``SIGNOFF_RECORD=1 make signoff NUM_CORES=8``. The clone took commits up to 2237c40
while the partitions were being built; of them only the late revision's slew step
(commit 1945048) changes a flow file, and the top's late revision is the first step to
read it.

==========================  =======  ==================================================
Step                        Outcome  Figures
==========================  =======  ==================================================
build-fec_seq               PASS     written at 21:39
build-fec_slice             PASS     written at 22:11
signoff-fec_seq             PASS     27 passed; setup +29.0 ps, hold +7.4 ps, cell area
                                     2,421.4 um2, wire length 80,809 um (744 s, ``-j 4``)
signoff-fec_seq_late        PASS     29 passed, disturbed share 0
signoff-fec_slice           PASS     28 passed; setup +14.2 ps, hold +0.8 ps, cell area
                                     2,329.1 um2, wire length 162,950 um (679 s)
signoff-fec_slice_late      PASS     30 passed, disturbed share 0
scan shift, both levels     PASS     base and late revision of each
late reports, both levels   PASS
floorplan, placed           PASS     the slice's floorplan open on its utilization row
==========================  =======  ==================================================

Both partitions give the third build's figures to the digit, so ``--record`` left
``runs/signoff.csv`` unchanged. The top does not repeat the third build: its global
route ends with 22,393 overflows (M4 5,590, M5 8,995, M6 4,798, M7 3,010) against the
third build's 23,207 and the first build's 22,521, so its ECO rounds will not repeat the
third build's either. The repair on the first global route read 20,045.

The top's base, from its build log (``build/signoff_all/build-dunlin_fec.log``): clock
tree written at 22:30, global route at 23:09, detailed route ended at 00:24 after 72
minutes with 64 violations (peak 19.5 GB). ECO round 1::

    [INFO FLW-0924] after routing: worst setup -113.8 ps, worst hold -48.8 ps at SS
    [INFO FLW-0960] after routing: mean arrival 519.2 ps at SS, registers at ports up to 101.6 ps from it, 1097 over 47.1 ps
    [INFO FLW-0951] Bands balanced at their trunks with 8 delay buffers
    [INFO FLW-0960] after padding, before routing: mean arrival 548.9 ps at SS, registers at ports up to 29.6 ps from it, 0 over 47.1 ps
    [INFO FLW-0924] after slew and capacitance repair: worst setup -75.8 ps, worst hold -53.3 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 4.0 ps, worst hold -53.3 ps at SS
    [INFO FLW-0924] after hold repair at the slow corner: worst setup 4.0 ps, worst hold 2.0 ps at SS
    [INFO FLW-0923] 1460 new or resized cells placed, 2202 nets to reroute
    [INFO FLW-0924] with the partitions derated: worst setup 74.5 ps, worst hold -46.0 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 74.5 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 1842 new or resized cells placed, 2792 nets to reroute
    [ERROR DRT-1231] Pin u_pass.pass_south\[392\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0928] Detailed route stopped on pins without access point (...): 5 nets freed, written to .../eco/round1_retry1.odb for a fresh session
    [ERROR DRT-1231] Pin u_pass.pass_out\[195\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0928] Detailed route stopped on pins without access point (...): 5 nets freed, written to .../eco/round1_retry2.odb for a fresh session

The three flops that ``ECO_FREE_CELLS`` names are the third build's, so on this
machine round 1 again stops on other pins without access point, as the second build
did, and each stop costs a route of about half an hour before the fresh session. The
build was in round 1's third route at 02:05. It was lost there with its machine: the
next working period began on a new machine whose cache disk held neither the clone nor
its build. No figure of its top after round 1's second stop exists, and its late
revisions of the top, the repeater step among them, never ran.

Fifth build
-----------

A fresh clone of commit e93b4cc on the machine that replaced the fourth build's (Intel
Xeon at 2.0 GHz, 15 cores, 47 GB), with the locked limits beside it, started at 14:27
UTC with ``SIGNOFF_RECORD=1 SIGNOFF_TOP_THREADS=12 make signoff NUM_CORES=8``. Commit
e93b4cc lets the top's build, its late revision and their sign-off run at a thread
count of their own, and the partitions keep the 8 threads of their recorded figures:
each of the top's routes took about an hour at 8 threads in the earlier builds, and
the partitions free the other cores once they are built. It also writes the hand-off
views of both revisions of the top as steps of the build. The clone took commit
e2abb8d (the late slew miss in ``signoff/pending``) at 14:29.


==========================  =======  ==================================================
Step                        Outcome  Figures
==========================  =======  ==================================================
build-fec_seq               PASS     2,251 s, side by side with the slice at 8 threads
build-fec_slice             PASS     6,487 s
signoff-fec_seq             PASS     27 passed; setup +29.0 ps, hold +7.4 ps, cell area
                                     2,421.4 um2, wire length 80,809 um (1,309 s,
                                     ``-j 4``)
signoff-fec_seq_late        PASS     29 passed, disturbed share 0
signoff-fec_slice           PASS     28 passed; setup +14.2 ps, hold +0.8 ps, cell area
                                     2,329.1 um2, wire length 162,950 um (1,207 s)
signoff-fec_slice_late      PASS     30 passed, disturbed share 0
scan shift, both levels     PASS     base and late revision of each, 8 chains each
late reports, both levels   PASS     0 cells disturbed (at most 1%)
floorplan, placed           PASS     the slice's floorplan open on its utilization row
==========================  =======  ==================================================

Both partitions give the third and fourth builds' figures to the digit, so
``--record`` left ``runs/signoff.csv`` unchanged. The builds took about twice as long as
on the third and fourth builds' machine (1,282 s and 3,296 s there).

The top's base, from its build log: clock tree written at 16:46, repair on the first
global route at 17:30 (20,877 overflows), global route at 17:42::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              974764        278431           28.56%             7 /  0 / 6457
    M5              871047        222567           25.55%             2 / 10 / 9015
    M6             1054883        223148           21.15%             6 /  0 / 4709
    M7             1631357        197115           12.08%             1 /  6 / 3026
    Total          6838500       1452570           21.24%            16 / 16 / 23207

23,207 overflows, the second and third builds' count to the unit (the fourth build's
machine gave 22,393), at 12 threads where the third build ran 8. So this machine
repeats the third build's top up to its global route; its detailed route ran from
17:42.

The detailed route ended at 19:32 after 110 minutes at 12 threads with 88 violations
(34,146, 8,159, 6,573, 690, 192, 88 over its iterations), the second build's count.
ECO round 1 then read and did what the third build's round 1 did, line for line::

    [INFO FLW-0924] after routing: worst setup -31.6 ps, worst hold -39.1 ps at SS
    [INFO FLW-0960] after routing: mean arrival 518.0 ps at SS, registers at ports up to 107.5 ps from it, 719 over 47.1 ps
    [INFO FLW-0951] Bands balanced at their trunks with 8 delay buffers
    [INFO FLW-0924] after routing: worst setup -23.5 ps, worst hold -48.4 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 6.4 ps, worst hold -48.4 ps at SS
    [INFO FLW-0923] 1342 new or resized cells placed, 2158 nets to reroute
    [INFO FLW-0924] with the partitions derated: worst setup 93.0 ps, worst hold -43.1 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 93.0 ps, worst hold 4.0 ps at FF
    [INFO FLW-0930] ECO_FREE_CELLS: 1 cells match u_fifo.g_entry?1?.data?0??_*, their nets routed again
    [INFO FLW-0923] 1770 new or resized cells placed, 2727 nets to reroute

So the top's flow at 12 threads gives the third build's databases on this machine as
far as they can be compared, and the three flops that ``ECO_FREE_CELLS`` names apply
here. Round 1's route started at 19:47. No figure of this build's top after that point
is in this record: the working period ended during the route, and the build stops
with it. It resumes at round 1's route by the stage's markers if its folders survive;
its late top, with both passes of the slew step, has not run.
