Top level: the die at the specification's area (run top_route_11)
==================================================================

The specification holds the die to at most 83,500 um2 from the RTL freeze on, at an
outline that the floorplan check holds to 1.52 to 1.68:1. Runs top_route_7 to 10 used
366.336 x 235.440 um (86,250.1 um2). The slice did not route at 52% in three attempts
(run record *Slice: three attempts at 52%*), and a south band of 17.28 um did not route
(run top_route_8). At the old height of 235.44 um no width meets both limits: 83,500 um2
allows at most 354.65 um, 1.506:1. So the height drops one row step (2.16 um) and the
width about 8.6 um, each from a part of the floorplan that the earlier runs show has
room:

==================  ====================  ====================  =====================================
Setting             runs top_route_7-10   run top_route_11      Why it has room
==================  ====================  ====================  =====================================
``SOUTH_BAND``      25 (25.92 snapped)    23 (23.76 snapped)    cells filled 14% of it; the pass_in
                                                                 strip (7.56 um) and the coded strip
                                                                 (15.12 um) stand side by side, not
                                                                 stacked
``CHANNEL_WIDTH``   10 (10.04 to 10.42)   8 (8.32 to 8.73)      no rows; band-to-band crossings go to
                                                                 M7 over the slices; the ECO closes
                                                                 M2, M3 and M5 there anyway
``EAST_COLUMN``     25 (25.6)             23 (23.9)             8.7 um beside the payload strip
Die                 366.336 x 235.440     357.696 x 233.280     
Area                86,250.1 um2          83,443.3 um2          at most 83,500
Outline             1.556:1               1.533:1               1.52 to 1.68
==================  ====================  ====================  =====================================

``make check-floorplan-dunlin_fec`` on the placed top passes every rule (outline
1.53:1, channels 8.32, 8.32, 8.73 and 8.32 um against at most 12, pins, chains,
orientation, SLVT 0.0%).

The run was built with ``make grt-dunlin_fec`` and then ``make final-dunlin_fec
ECO_ROUNDS=4`` on 8 threads, on the flow of the commit that brought these settings
(the late revision's files aside, which the base does not use). Run top_route_10 (the same flow on the
old outline, resumed at its ECO stage) was stopped in its first ECO round to give this
run the machine.

Global route against run top_route_10
-------------------------------------

=====================================  ====================  ====================
Item                                   run top_route_10      run top_route_11
=====================================  ====================  ====================
Synthesis to the clock tree            21 min                19 min
First global route, overflow           19,252                19,091
Repair at global route                 222 band repeaters,   256 band repeaters,
                                       93 nets with no leg   105 nets with no leg
                                       on rows               on rows
Repair at global route, end (SS/FF)    +21.0 / +4.0 ps       +20.9 / +1.3 ps
Global route, overflow                 20,246                19,218
Global route, slack (estimate)         -25.3 ps setup,       -90.2 ps setup,
                                       -15.4 ps hold         -5.4 ps hold
=====================================  ====================  ====================

Overflow by layer at the final global route (run top_route_11): M2 103, M4 5,279, M5
6,640, M6 3,770, M7 3,426 (run top_route_10: 34, 5,235, 7,522, 4,734, 2,721). The
resources are 6% fewer, the demand the same.

The setup miss at the final global route is on two groups of paths that the ECO stage
repairs on extracted parasitics: ``scan_out[2]`` (-90.2 ps; its output buffer stands
away from the pin until the ECO moves it back) and 14 coded registers, -32 to -74 ps,
behind ``u_output.control[22]``, whose select fans out through BUFx2 cells that drive ten
loads each at 130 to 270 ps of slew.

Detailed route and ECO rounds
-----------------------------

=====================================  ========================================================
Step                                   Result
=====================================  ========================================================
Detailed route (5 rounds)              32,217, 7,792, 5,868, 1,073, 551, then 468 violations
                                       (run top_route_10: 31,284 to 3)
ECO round 1                            clock balance; setup -82.8 to -5.8 ps and hold -34.7 to
                                       +2.0 ps at SS, hold -25.3 to +4.0 ps at FF (estimates);
                                       route stopped on a pin without access point
                                       (``u_fifo.g_entry[1].data[119]/SE``, DRT-1231) and ran
                                       again in a fresh session: 30,506 to 131 violations
ECO round 2                            after its route setup +31.0 ps, hold -17.1 ps at SS;
                                       repaired to +46.4 / +2.2 ps at SS and +4.0 ps hold at
                                       FF (estimates); route 11,781 to 166, ending at 176
=====================================  ========================================================

Every violation after the detailed route and after each ECO round lies in one corner,
x 270 to 280 um and y 0 to 20 um: the south band at the west end of the coded strip,
where the strip meets the channel between S2 and S3. In the round-2 database that 10 x
20 um window holds 754 cells: 134 coded registers inside the strip, and west of it 326
BUFx2 (hold buffers and the coded registers' input buffers), 184 inverters (the
registers' QN outputs), 34 NAND2 and 46 OA211 of the output multiplexer, and 12 clock
leaf buffers and loads of the east tree. The placer keeps every other cell out of the
coded strip, so the logic that feeds the strip and the hold buffers of its scan chain
gather at its west edge, in the patch of band under the channel. That patch is 8.35 x
23.76 um here against 10.04 x 25.92 um on the old outline, 24% less area, and run
top_route_10 routed it clean. The nets at fault are the coded registers' inputs and
scan chain (``_09351_``, ``_00696_``, ``_09458_``), the scan enable's buffer tree
(``net5002``, 60 loads) and two long nets that pass through the corner. (Run
top_route_12 then started the strip 4 um further east and the crowding moved with it,
so the smaller patch is not the cause: see its record.)

Rounds 3 and 4 would have met the same crowding, so the stage was stopped in round 3
and the database finished from round 2 (``make eco-dunlin_fec ECO_ROUNDS=2
ECO_FIRST_ROUND=3`` writes the stage's last look and result from round 2, then ``make
final-dunlin_fec ECO_ROUNDS=2``), to read its sign-off figures. The outline stays in the
flow's settings, since it meets the specification's area; the corner needs room for the
strip's feeding logic before the top's next build, for example a wider channel between
S2 and S3 paid for by the others, or the coded strip starting a few micrometres east of
S3's west edge.

Sign-off figures (run so11, not a sign-off)
-------------------------------------------

The finished database was read by ``signoff run signoff/dunlin_fec.toml -j 4`` in a
scratch working copy whose ``build/dunlin_fec`` pointed at this run (without the lock,
which that copy could not reach, and with the die area's pending row taken out). It
is a reading of the run's figures, not a sign-off:

- clocks: every item passes (registers at ports within 47.1 ps of the mean at SS, TT and
  FF, and no clock pin over the slew limit): the 66.4 ps pin of run top_route_9d is gone
  with clock pins held to 25 um of their leaf buffer;
- slack: setup passes; hold misses at FF by 7.2 ps on 37 endpoints and at TT by 0.4 ps
  on 3, all FIFO scan inputs (``u_fifo.g_entry[1].data[188]/SI``), which the round's
  route moved after the hold repair;
- electrical: 17 pins over the slew limit at SS, up to 529 ps (``wire3463/A``);
- ir: the ``tool:`` row's figure again, 4.16% (VDD) and 4.18% (VSS) at u_slice1, with
  the partition's current fed into one node row;
- routing, and LVS by its shorts (15), fail in the corner described above.
