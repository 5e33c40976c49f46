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
