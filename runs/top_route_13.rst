Top level: the coded strip with its own cells (runs top_route_13 and top_route_14)
==================================================================================

Runs top_route_11 and top_route_12 on the specification's area (357.696 x 233.280 um)
left every router violation at the west end of the coded strip, where 754 cells stood in
a window of 10 x 20 um (run record *Top level: the die at the specification's area*).
Of those, 184 were the coded registers' QN inverters, 46 the multiplexer gates on their
D and most of the 326 BUFx2 the buffers on their D: cells that belong to one register
each, which the strip kept out because a region keeps every cell outside its group out.
The band above the strip was also 8.64 um deep against 10.8 um in run top_route_10,
which routed that end clean.

Two runs from the same commit (a5cde17, which brought the settings ``CODED_STRIP`` and
``CODED_STRIP_CELLS``), built side by side with ``make grt-dunlin_fec`` and ``make
route-dunlin_fec``, each in a working copy of its own:

- run top_route_13, 8 threads: ``CODED_STRIP=12.96 CODED_STRIP_CELLS=1``. The strip is
  48 rows deep (band above it 10.8 um) and its group holds, with the 516 coded registers,
  516 QN inverters, 512 D buffers, 512 OA211 multiplexer gates and 3 NOR2 (1,543 cells,
  308 um2 with the registers, about 29% of the strip);
- run top_route_14, 4 threads: ``CODED_STRIP=12.96 CODED_STRIP_CELLS=0``, the depth alone.

Both settings then became the flow's defaults (commit 2a1d4af), and run top_route_13
went on from its routed database on that commit (below).

Placement at the strip's west end
---------------------------------

``scripts/strip_density.tcl`` on each run's ``5_1_grt.odb`` (cells by their centres,
taps and fill left out; windows in um from the strip's first coded pin and the die's
south edge):

==============  ======================  ======================  ======================
Run             -8 to +6, 0 to 24       west of the strip       -8 to +6, 0 to 12
==============  ======================  ======================  ======================
top_route_10    846 cells, 33%          572 cells, 25%          (not read)
top_route_11    952 cells, 35%          699 cells, 30%          (not read)
top_route_13    324 cells, 12%          75 cells, 4%            216 cells, 17%
top_route_14    748 cells, 28%          463 cells, 19%          366 cells, 32%
==============  ======================  ======================  ======================

With its own cells in the strip the window holds a third of what it held in run
top_route_11. The depth alone takes off about a fifth.

Global route
------------

=====================================  ====================  ====================  ====================
Item                                   run top_route_11      run top_route_13      run top_route_14
=====================================  ====================  ====================  ====================
Synthesis to the clock tree            19 min                15 min                18 min (4 threads)
First global route, overflow           19,091                19,801                19,770
Repair at global route                 256 band repeaters,   330 band repeaters,   211 band repeaters,
                                       105 nets with no leg  121 nets with no leg  96 nets with no leg
                                       on rows               on rows               on rows
Repair at global route, end (SS/FF)    +20.9 / +1.3 ps       +21.6 / +4.0 ps       +21.2 / +1.9 ps
Global route, overflow                 19,218                21,928                19,910
Global route, slack (estimate)         -90.2 ps setup,       -74.0 ps setup,       -97.3 ps setup,
                                       -5.4 ps hold          -15.7 ps hold         -18.4 ps hold
=====================================  ====================  ====================  ====================

Overflow by layer at the final global route of run top_route_13: M2 1, M4 6,227, M5
8,440, M6 4,431, M7 2,829. As before, the global route does not tell the strip's
corner apart; the detailed route does.

Detailed route
--------------

Run top_route_13 (8 threads, 62 minutes, 19.2 GB at its peak) read 31,306, 7,601,
5,594, 415, 62 and 9 violations (run top_route_11: 32,217 to 468; run top_route_10:
31,284 to 3). None of the 9 lies at the coded strip: they are shorts and one spacing
miss in the north band at x 119 to 120 um and x 231 um (``cross_chunk[29]``, ``_16402_``
and ``_16403_``, ``_16557_``) and on M6 over SEQ's edge (``cross_chunk[313]`` and
``[443]``), which the ECO stage's first round routes again as the router's last
violations.

Run top_route_14 was stopped in its detailed route's second pass (33,081 violations
after the first) once run top_route_13 had ended, to give its ECO stage the memory.

ECO stage
---------

Run top_route_13 went on from its routed database with ``make final-dunlin_fec`` on
commit 2a1d4af (8 threads), whose ECO stage then ran four rounds and repaired hold at FF
to 4 ps in each round but the last, which repairs to ``ECO_LAST_HOLD_MARGIN`` (12 ps).
Its first round took two hours, so the stage was stopped as its second round began and
run again from there as the last of two rounds (``make eco-dunlin_fec ECO_ROUNDS=2
ECO_FIRST_ROUND=2``, then ``make final-dunlin_fec ECO_ROUNDS=2``); the second round
starts from the first one's database and router report either way. The flow's setting
stays at four rounds.

Round 1:

- clock balance on the routed wires: mean arrival 527.6 ps at SS, registers at ports up
  to 69.6 ps from it (42 over 47.1 ps); 27 early leaves padded with a delay buffer each
  and 27 late leaves fed one level higher, after which every register at a port lies
  within 30.0 ps of the mean (placement estimate);
- setup at SS from -100.1 ps after the route (``scan_out`` buffers away from their pins,
  24 of them moved back) to +5.9 ps, hold at SS to +2.1 ps; 161 long nets near a slew or
  setup limit, 88 band repeaters, 57 repair buffers off the rows moved to their drivers;
- hold at FF from -30.1 ps to +4.0 ps (estimate); 1,780 new or resized cells, 3,599 nets
  routed again, with the 9 nets of the detailed route's last violations;
- the route stopped twice on a pin without access point (DRT-1231:
  ``u_pass.pass_south[475]/SI``, then ``u_output.payload_delay[1327]/SI``) and ran again
  each time in a fresh session with those nets freed: 24,952, 2,079, 1,034, 84, 8, 7, 7
  and 0 violations.

Round 2 read +4.8 ps of setup and +7.2 ps of hold at SS on the first round's extracted
route, and -10.5 ps of hold at FF, which its repair to 12 ps met with 2,275 new or
resized cells (5,636 nets routed again).

The second round's route ended with no violation (25,902, 2,240, 1,323, 136, 22, 5, 5
and 0), and the stage's last look on its extracted route read:

=====================================  ================================================
Item                                   After round 2
=====================================  ================================================
Setup at SS                            -64.1 ps on ``u_row.row_data[129]`` (5 endpoints
                                       of the row register below 0, -64.1 to -6.1 ps)
Hold at SS                             +11.2 ps
Hold at FF                             -10.7 ps on FIFO entry data inputs
                                       (``u_fifo.g_entry[1].data[375]``, -10.7 to
                                       -8.3 ps for the worst five)
Slew at SS                             41 pins over 320 ps, up to 610 ps
                                       (``wire4918/A``: band and crossing repeaters)
Setup at FF                            +262.0 ps
=====================================  ================================================

The 12 ps margin of the last round did the harm that it was meant to prevent: its 2,275
new or resized cells had 5,636 nets routed again with no round after them, and the route
moved setup by 70 ps and hold at FF by 22 ps against the round's estimates. Run
top_route_11, whose two rounds both repaired to 4 ps, ended at -7.2 ps of hold at FF
with setup met. So the last round's margin is back at 4 ps (``ECO_LAST_HOLD_MARGIN``),
and the next build runs the flow's four rounds. The run's finished database was read by
sign-off (below); it is not the signed-off top.

.. image:: ../doc/images/dunlin_fec_top_route_13.png
   :alt: Routed top of run top_route_13 on the specification's area

(``make image-dunlin_fec IMAGE_STEM=6_final`` on the run's finished database.)

Sign-off reading (run so13, not a sign-off)
-------------------------------------------

``signoff run signoff/dunlin_fec.toml -j 8 --out build/so13`` read the finished
database with ``build/dunlin_fec`` pointing at the run, without ``--record``, and with
the die area's pending row left out for the reading. Verdict: SIGNOFF FAIL, 26 passed;
failed slack, clocks and record; open ir and electrical.

- goals: pass, die area 83,443 um2 against at most 83,500;
- routing, LVS (traced to the cells' pins) and DRC (173 of the die's 864 windows)
  pass, and so do placement, grid, structure, parasitics, power, constraints,
  exceptions, function, equivalence, coverage, mutants, gate-level simulation and
  crossings;
- slack: setup -64.1 ps at SS, ``u_fifo.g_read[0].read_index[0]`` to
  ``u_row.row_data[129]`` (7 endpoints, -203.8 ps in all); hold -10.7 ps at FF in both
  modes, ``u_input.word_data[375]`` to ``u_fifo.g_entry[1].data[375]`` (22 endpoints);
- clocks: every one of its 10 items passes at SS, TT and FF (clock slew and the skew of
  the registers at ports); it fails only because the pending row written for run
  top_route_9d's 66.4 ps pin has nothing left to hold;
- electrical: 41 pins over the slew limit at SS (35 at TT and FF), up to 610 ps
  (``wire4918/A``);
- ir: the ``tool:`` row's figure;
- record: the figures differ from the recorded run top_route_9d's (die, core, wire
  length, setup), as they must on another outline.
