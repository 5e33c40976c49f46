Top level: the ECO stage at 4 ps on the specification's area (run top_route_13b)
=================================================================================

Run top_route_13 (run record *Top level: the coded strip with its own cells*) routed the
top on the specification's area (357.696 x 233.280 um) with no router violation, but its
ECO stage was cut to two rounds, the second repairing hold at FF to 12 ps, and its last
look read -64.1 ps of setup at SS, -10.7 ps of hold at FF and 41 slew pins. Run
top_route_13b takes run top_route_13's first ECO round (``eco/round1.odb``, whose
settings are those of the flow since: every round but the last repairs hold at FF to
4 ps) through further rounds at 4 ps, in the same working copy, 8 threads:

- rounds 2 to 4 on commit c78a971 (``make eco-dunlin_fec ECO_FIRST_ROUND=2``, four
  rounds in all, the last at ``ECO_LAST_HOLD_MARGIN`` = 4 ps). Round 4's detailed route
  was killed by the kernel for memory (its router peaked at 38.8 GB while a trial of the
  late revision routed beside it) and ran again alone with ``ECO_FIRST_ROUND=4``;
- round 5 on commit 06abe0a (``ECO_ROUNDS = 5``, below), with ``ECO_FIRST_ROUND=5``,
  then ``make final-dunlin_fec``.

Each round starts from the round before it, as it would in one ``make
final-dunlin_fec``: rounds 1 to 4 do the same on commit 06abe0a as they did here.

Rounds
------

"Before" is the round's reading of its input at SS (setup and hold after the route) and
at FF (hold, with the partitions' arcs counted 5% early); all figures are the stage's
estimates on its own extraction.

=====  ==============  ==============  =============  ==========================  ============================  ==========
Round  Setup at SS     Hold at SS      Hold at FF     Repair                      Route (violations by pass)    Time
=====  ==============  ==============  =============  ==========================  ============================  ==========
2      +4.8 ps         +7.2 ps         -10.5 ps       17 slew, 10 band            7,906 to 0 in 8 passes        45 min
                                                      repeaters, 155 hold
                                                      buffers; 606 nets
3      +7.5 ps         +13.9 ps        -4.2 ps        2 slew, 36 hold buffers;    DRT-1231 on                   53 min
                                                      108 nets                    ``u_row.row_valid[1]/SE``,
                                                                                  fresh session: 2,785 to 0
4      +8.7 ps         +15.6 ps        +2.1 ps        6 hold buffers; 17 nets     1,627 to 0 in 7 passes        35 min
                                                      and 37 long nets            (the second attempt)
5      +8.9 ps         +1.1 ps         -9.3 ps        1 hold buffer at SS, 31     1,604 to 0 in 6 passes        40 min    
                                                      at FF; 58 nets and 27
                                                      long nets
=====  ==============  ==============  =============  ==========================  ============================  ==========

Hold at FF after round 4
------------------------

After four rounds the stage's last look read +8.9 ps of setup at SS (``u_row.row_data``)
and 18 slew pins at SS, but -9.3 ps of hold at FF on coded registers
(``u_output.coded_data[384]``, -9.3 ps; ``[387]``, ``[393]``, ``[398]``), though round 4
had read +2.1 ps at FF before its six hold buffers. The path runs from
``u_output.check[384]``, clocked from the south band's tree, to the coded register,
clocked from the east band's. On round 4's input the south tree reached the check
register at 332.1 ps at FF; on its result at 301.6 ps. The whole 30 ps lies in the
south trunk's long wire from ``wire5290`` to ``clock_tap_south`` (3.7 kOhm, about 195 um
over the slices): its geometry is unchanged (109 shapes, the same resistance in both
extractions), but its capacitance fell from 51.3 to 40.5 fF as its coupled neighbours
changed with the round's route (the SPEF of each extraction: 76 coupling entries, then
67). So one long clock trunk, routed on the layers where repair nets run and unshielded,
moves by tens of picoseconds when nets beside it are routed again. That may also be the
cause of the hold shifts after the last route in runs top_route_11 and top_route_13,
which were not read this way. It is not fixed here (the trunk has no spacing rule); the
fifth round repairs its effect on hold, and ``ECO_ROUNDS`` is now 5 (commit 06abe0a).

After round 5
-------------

The stage's last look on its extracted route (``5_4_eco_5_check_slow`` and
``5_4_eco_6_check_fast`` logs):

=====================================  ================================================
Item                                   After round 5
=====================================  ================================================
Setup at SS                            +9.4 ps (``u_row.row_data[496]``)
Hold at SS                             +4.3 ps (``u_pass.pass_out[318]``)
Hold at FF                             +3.8 ps (``u_output.check[317]/SI``)
Setup at FF                            +246.9 ps
Slew at SS                             13 pins over 320 ps, up to 600 ps
                                       (``wire4848/A``; 11 at FF): repeaters on nets
                                       that cross the slices between the bands
Router violations                      0
=====================================  ================================================

Clock arrival at the registers at ports, against the mean over every register of the top
(the first lines of ``eco_clock.tcl`` on each database with its own extraction, one
corner a session; sign-off's bar is 47.1 ps):

=================================  ==========  ==========  ==========
Database                           SS          TT          FF
=================================  ==========  ==========  ==========
After round 2 (run top_route_13)   43.9 ps     (not read)  (not read)
After round 3                      38.7 ps     (not read)  (not read)
After round 4                      60.5 ps     (not read)  (not read)
After round 5 (finished)           60.2 ps,    34.5 ps     23.5 ps
                                   8 over
=================================  ==========  ==========  ==========

The clock balance of the first round held the registers at ports within the bar until
the fourth round's route moved the south trunk's coupling (above). The balance runs
only in the first round, so nothing brought them back.

.. image:: ../doc/images/dunlin_fec_top_route_13b.png
   :alt: Routed top of run top_route_13b on the specification's area

(``make image-dunlin_fec IMAGE_STEM=6_final`` on the finished database, written under
this run's name.)

Sign-off (run so13b)
--------------------

``signoff run signoff/dunlin_fec.toml --record -j 8 --out build/so13b``, with
``build/dunlin_fec`` pointing at the run and the pending rows for the die area (now
met) taken out and those for clocks and slew written for this database. Verdict::

    SIGNOFF OPEN dunlin_fec (not signed off): 27 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

- slack: 30 of 30 items pass; setup +9.4 ps and hold +3.8 ps at the worst corner, in
  both modes, on the partitions' timing views;
- goals: die area 83,443.3 um2 against at most 83,500, and the coded bits a cycle;
- routing (0 router violations), LVS, DRC (173 of the die's 864 windows; 0
  violations), placement, grid, structure, parasitics, power (218.2 mW), constraints,
  exceptions, function, equivalence, coverage, mutants, gate-level simulation,
  crossings, levels and faults pass;
- electrical (open): 13 pins over 320 ps at SS, 11 at TT and FF, in both modes, up to
  600.5 ps (``wire4848/A``);
- clocks (open): 9 of 10 items; at SS 358 of the 2,103 registers at ports lie more
  than 47.1 ps from the mean arrival, up to 64.3 ps (``u_pass.pass_south[290]`` at
  460.2 ps against 524.5 ps); clock slew and the skew at TT and FF pass;
- ir (open, ``tool:`` row): 4.16% (VDD) and 4.18% (VSS) at ``u_slice1``
  (y 115.02 um), the same premise as on the old outline.

Figures written to ``runs/signoff.csv``: die 83,443.3 um2, core 82,171.5 um2, cell area
6,531.0 um2, wire length 834,267 um, 42,386 placed cells of the top's own.
