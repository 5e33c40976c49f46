Top level: the partitions' hold derate, and a crossing routed again beside a hold buffer (runs top_route_17 and so17)
====================================================================================================================

Run top_route_16b (run record *Top level: the assertions' arming, and the crossings moved
to free M7 columns*) signed off with one open item, the ``tool:`` IR row, but the project's
flat timing found one hold miss at FF that sign-off, on the partitions' timing views,
does not see: ``u_output.check[261]``, launched by ``u_slice2/check_chunk[5]``, -1.8 ps
flat against +5.7 ps on the views (sign-off so16b's own figure for that endpoint).

Cause
-----

The ECO stage's hold repair at FF (``eco_hold.tcl``) gives the partitions' arcs an early
derate of its own (``ECO_PARTITION_EARLY_DERATE``), so that paths launched in a partition
keep the 7 to 8 ps by which flat timing reads them worse. It was set to 0.95, meant as 5%
on top of the SDC's early derate. But a derate on an instance replaces the SDC's global
0.95 instead of multiplying it, so the setting changed nothing. Round 10's log of run
top_route_16b shows it::

    [INFO FLW-0924] before hold repair: worst setup 265.6 ps, worst hold 3.7 ps at FF
    [INFO FLW-0954] partition arcs derated by 0.95 early for the hold repair: u_seq u_slice0 ...
    [INFO FLW-0924] with the partitions derated: worst setup 265.6 ps, worst hold 3.7 ps at FF

Timed on sign-off so16b's database at FF (``u_output.check[261]/D``): +5.69 ps with the
SDC alone, +5.69 ps with 0.95 on ``u_slice2``, -4.97 ps with 0.90. Commit c4d8ce3 sets
the derate to 0.90, which leaves such paths 10.7 ps more margin in the repair than
before, against the 7.5 ps gap.

Round 11 (run top_route_17)
---------------------------

One more ECO round on run top_route_16b's last round, on commit c4d8ce3 (``make
eco-dunlin_fec ECO_FIRST_ROUND=11 ECO_ROUNDS=11``, then ``make final-dunlin_fec``; 4
threads, 54 minutes for the round):

====================================  =================================================
Step                                  Result
====================================  =================================================
clock balance                         0 delay buffers, registers at ports within 27.9 ps
                                      of the mean at SS
setup, slew and hold at SS            1 slew repair, no setup or hold miss; +10.5 ps
hold at FF, partitions derated 0.90   worst hold -5.0 ps with the derate (3.8 ps
                                      without); 132 endpoints, 132 hold buffers, then
                                      +4.0 ps
routing                               132 cells placed, 159 cells beside them freed,
                                      304 nets routed again; 895 violations to 0 in 4
                                      passes
after the round                       setup +10.5 ps and hold +12.7 ps at SS, hold
                                      +4.0 ps at FF (the round's own look)
====================================  =================================================

Sign-off so17 (``signoff run signoff/dunlin_fec.toml -j 4`` on commit c4d8ce3, 51
minutes; its ``--record`` figures were not kept in ``runs/signoff.csv``, which holds run
top_route_16b's) ended SIGNOFF FAIL with 28 checks passed: setup +10.5 ps at SS, hold
+4.0 ps at FF, registers at ports within 39.3 ps of the mean, 42,691 cells placed, DRC,
LVS, routing, gatesim and mutants passing, the IR row open as before, and one electrical
item failed: the input of crossing repeater ``wire3818`` read 345.1 ps
of slew at SS (336.5 at TT, 332.9 at FF) against 320. Its net, net3819, is the 194 um
crossing of S1 from ``wire3819`` at the slice's south edge to ``wire3818`` at its north
edge. A hold buffer beside one of the two repeaters freed the net, and the ECO's global
route took it from M6 and M7 (20 vias) down to M2, M3 and M4 in a channel (42 vias).
Run top_route_16b had passed the slew limit with the same net on its first route.

Commit 25723e1 keeps the wires of a neighbour's net whose pins span more than 50 um
(``ECO_NEIGHBOUR_SPAN``). On run top_route_17's database, with a cell beside ``wire3818``
resized, net3819 kept its wires and the four short nets of the two cells were freed.

Flat timing (``scripts/flat_timing.py`` on run so17 and the partitions' sign-off runs,
SS and FF, both modes) passed: the top's worst hold at FF is +2.9 ps flat against +4.0
ps on the views, at ``u_pass.pass_south[454]``, and ``u_output.check[261]``, -1.8 ps
flat in run top_route_16b, is no longer the worst. Inside ``u_slice0`` the worst hold
reads +0.2 ps flat against +5.9 ps alone (``read_addr_q[2]/SI``)::

    flat: PASS hold  top        dunlin_fec     0.0029     0.0040    -0.0011  u_pass.pass_south[454]$_DFF_P_/D
    flat: PASS hold  u_slice0   fec_slice      0.0002     0.0059    -0.0058  u_slice0/read_addr_q[2]$_DFF_P_/SI
    FLAT TIMING PASS

Run top_route_17's own late revision was stopped at its first detailed route, to free
memory for the clean build of commit 25723e1 (run record *Release build*).

Round 12 (run top_route_17b)
----------------------------

One more round on run top_route_17's round 11, on commit 25723e1 (``make eco-dunlin_fec
ECO_FIRST_ROUND=12 ECO_ROUNDS=12``, then ``make final-dunlin_fec``; 4 threads, 53
minutes for the round beside the clean build's routing):

====================================  =================================================
Step                                  Result
====================================  =================================================
clock balance                         0 delay buffers, registers at ports within 27.8 ps
                                      of the mean at SS
setup, slew and hold at SS            two crossings near the slew limit with no path on
                                      rows (net3677, net3819) given the rule
                                      ``crossing_2s`` and routed again; no setup or hold
                                      miss
hold at FF, partitions derated 0.90   worst hold +3.0 ps with the derate; 6 hold
                                      buffers, then +4.0 ps
routing                               6 cells placed, 4 cells beside them freed, one
                                      leaf clock net kept for its span, 16 nets routed
                                      again; 238 violations to 0 in 6 passes
after the round                       setup +10.5 ps and hold +12.7 ps at SS, hold
                                      +4.0 ps at FF (the round's own look)
====================================  =================================================

net3819 now runs on M6 and M7 again (167 of its 208 wire segments). Sign-off's look at
slew, slack and clocks (run so17b_quick) passes: electrical 13 of 13, slack 30 of 30
(setup +10.5 ps at SS, hold +4.0 ps at FF), clocks 10 of 10.

Its full sign-off (run so17b, ``signoff run signoff/dunlin_fec.toml -j 4 --record`` on
commit 25723e1; the recorded figures were not kept, since run top_route_16b stays the
database of record) ends **SIGNOFF OPEN with 29 checks passed, open on the** ``tool:``
**IR row alone**: setup +10.5 ps at SS, hold +4.0 ps at FF, registers at ports within
39.2 ps of the mean, DRC, LVS, routing, gatesim and mutants passing; 42,697 cells placed
at the top, 6,591.8 um2 of cells.

The project's own checks on it: SLVT 240 of 42,697 (0.6%), 123,722 cells as placed
(+2.2%), the top's IR drop 0.709% (VDD) and 0.667% (VSS), 1.467% and 1.340% with the
slice's own: pass. Flat timing fails at FF in both modes on one endpoint::

    flat: FAIL hold  u_slice0   fec_slice     -0.0008     0.0059    -0.0067  u_slice0/read_addr_q[2]$_DFF_P_/SI
    flat: PASS hold  top        dunlin_fec     0.0020     0.0040    -0.0020  u_pass.pass_south[454]$_DFF_P_/D

The path starts at the port ``scan_in[4]`` and runs through the top's input buffer and
six buffers in the slice to the chain's first flop. Flat timing counts the port's
budget from the register nearest the mean clock arrival over the whole hierarchy (296.2
ps here, 297.2 ps in run top_route_17, where the same path read +0.2 ps), not over the
top's own registers as sign-off does on the partitions' views; round 12's six hold
buffers and rerouted nets moved that mean by 1.0 ps. The path has no hold buffer at the
top. On the partitions' views, sign-off so17b reads the same port path at +16.3 ps (hold
at ``u_slice0/scan_in[4]``, shift mode, FF), the least of the eight ``scan_in`` ports
(+16.3 to +25.2 ps), so the ECO had nothing to repair there: flat timing reads it 17.1
ps worse. This is open: neither the ECO's partition derate, which acts on arcs launched
in a partition, nor the top's hold margin covers a port path captured in a partition,
and which of the two references the port's budget should count from (the mean clock
arrival at the top's own registers, as sign-off reads it, or over the whole hierarchy)
is not settled by a run.

Round 13 (run top_route_17c)
----------------------------

Commit 263eb19 gives such port paths their margin in the ECO's last round. Its hold
repair at FF finds every input port whose paths reach a partition's pin and lowers the
port's minimum input delay by 20 ps in that session (``ECO_PORT_HOLD_SHIFT``), so the
repair buffers the path until it reads +4 ps under the shift, that is +24 ps on the
views. The 20 ps cover the 17.1 ps gap with the ECO's 4 ps margin, and sign-off's
constraints are not changed. Timed on run top_route_17b's database first, the shift
found the eight ``scan_in`` ports and moved ``scan_in[4]`` into ``u_slice0`` from +16.3
to -3.7 ps, with setup on the path unchanged (+401.6 ps).

One more ECO round on run top_route_17b, on commit 263eb19 (``make eco-dunlin_fec
ECO_FIRST_ROUND=13 ECO_ROUNDS=13``, then ``make final-dunlin_fec``; 4 threads, 55
minutes for the round)::

    [INFO FLW-0924] before hold repair: worst setup 265.4 ps, worst hold 4.0 ps at FF
    [INFO FLW-0949] 8 input ports into a partition held at -20 ps minimum input delay for the hold repair: {scan_in[0]} ... {scan_in[7]}
    [INFO FLW-0924] with the ports into partitions shifted: worst setup 265.4 ps, worst hold -3.7 ps at FF
    [INFO FLW-0924] after hold repair: worst setup 265.4 ps, worst hold 4.0 ps at FF
    [INFO FLW-0923] 7 new or resized cells placed, 10 nets to reroute

The clock balance added nothing (registers at ports within 27.8 ps of the mean at SS),
and the route went from 116 violations to 0 in four passes. The round's own look after
it: setup +10.6 ps and hold +12.7 ps at SS, hold +4.0 ps at FF.

Its sign-off (run so17c, ``signoff run signoff/dunlin_fec.toml -j 4`` on commit
263eb19, 44 minutes) ends **SIGNOFF OPEN with 30 checks passed, open on the** ``tool:``
**IR row alone**: setup +10.6 ps at SS, hold +4.0 ps at FF, registers at ports within
39.1 ps of the mean, DRC, LVS, routing, gatesim, mutants and ``record`` passing (the
figures stay within the record's tolerance of run top_route_16b's); 42,704 cells placed
at the top, 6,592.5 um2 of cells, 839,351 um of wire.

The project's own checks on it (with the partitions' sign-offs of record) all pass:

==================  ==========================================================
Check               Result
==================  ==========================================================
flat timing         PASS; worst hold at FF +3.6 ps at the top
                    (``u_pass.pass_south[454]``), +6.1 ps in each slice and
                    +7.9 ps in the sequencer; ``u_slice0`` region, which holds
                    ``read_addr_q[2]/SI``, no longer fails (-0.8 ps in run
                    top_route_17b)
SLVT share          240 of 42,704 top cells (0.6%)
cells as placed     123,729 (+2.3% against 121,000)
top IR drop         0.709% (VDD), 0.667% (VSS); 1.467% and 1.340% with the
                    slice's own
==================  ==========================================================

The flat timing lines at FF in the shift mode::

    flat: PASS hold  top        dunlin_fec     0.0036     0.0040    -0.0004  u_pass.pass_south[454]$_DFF_P_/D
    flat: PASS hold  u_slice0   fec_slice      0.0061     0.0059    +0.0002  u_slice0/gen_bank[0].write_data_q[22]$_DFF_P_/D
    flat: PASS hold  u_seq      fec_seq        0.0079     0.0074    +0.0005  u_seq/u_address_of.column[1]$_SDFF_PP0_/SI

The layout picture of this run is ``doc/images/dunlin_fec_top_route_17c.png``; it
differs from run top_route_16b's only by the hold buffers of rounds 11 to 13.

Late revision on run top_route_17c (run top_late_17c)
-----------------------------------------------------

``make eco-late-dunlin_fec LATE_THREADS=4 NUM_CORES=4`` in run top_route_17c's folder on
commit 263eb19 (2 hours 31 minutes beside the clean build), then ``make
eco-late-report-dunlin_fec``. The port chains' repair resized 9 cells on placement
estimates, the route held the 1,551 routed clock nets, and the slew step resized 12
coded output drivers over 288 ps at SS (BUFx2 to BUFx3, for example ``output1435``
from 325.9 to 221.9 ps). The route ends with 16 metal spacing markers between a supply
rail and a held clock wire, as on run top_late_16c (17 there). The revision's own
timing look at 470 ps: client inputs +18.5 ps and coded outputs +134.3 ps at SS, coded
port drivers at most 84.6 um from the east edge. Its report::

    resized                         21
    moved                           10
    disturbed, any of these         21  0.05% (at most 10%)
    registers added or removed       0
    cells 1633 (base 1633), nets 1551 (base 1551), sinks 8942
    cells or nets changed            0
    SS      late       8937   515.5   567.0   637.7   122.2      4.06
    LATE REPORT PASS dunlin_fec

The clock arrival's mean at SS moves from 566.8 to 567.0 ps, with the largest change at
one sink 4.1 ps, from the coupling of the coded nets routed beside held clock wires.

Its sign-off (run so_late17c, ``signoff run signoff/dunlin_fec_late.toml -j 6`` on commit
263eb19) ends SIGNOFF FAIL with 29 checks passed. It fails ``record``, since it was run
without ``--record`` against run top_late_16c's figures (wire length 875,940 um), and
the electrical check on slew at SS in both modes::

    fail slew/func/SS: 2 pins over; worst _24818_/A 0.3287 ns (at most 0.32), _25218_/A 0.3227 ns (at most 0.32)

Slack (30 of 30), clocks, frozen, routing, LVS, gate-level simulation and the function
checks pass, and the IR row is open as on the base. The revision's slew step
(``eco_slew.tcl``) looks only at the coded output drivers, so these two pins were not
repaired; their nets were not traced in this run. The late revision of record stays run
top_late_16c on run top_route_16b.

Run top_route_17b's late revision was not built: with the clean build's ECO rounds
(about 18.5 GB each) and a top's late route (18.6 GB) side by side the machine had 3 GB
left, and it was stopped 20 minutes into its route.
