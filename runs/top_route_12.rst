Top level: the coded strip 4 um east of S3's edge (run top_route_12)
====================================================================

Run top_route_11 on the specification's area kept every router violation in the corner
where the coded strip meets the channel between S2 and S3, where the strip's feeding
logic and hold buffers gather in a patch of band of 8.35 x 23.76 um (run record *Top
level: the die at the specification's area*). Run top_route_12 starts the coded pins,
and with them the strip, 4 um east of S3's west edge (``CODED_PIN_OFFSET``), which
makes that patch 12.35 um wide, against 10.04 um on the old outline that routed clean
there. The die is unchanged (357.696 x 233.280 um).

It was built with ``make grt-dunlin_fec`` on commit c04b057, 8 threads, and then
``make final-dunlin_fec ECO_ROUNDS=4`` beside the late revision's sign-off.

=====================================  ====================  ====================
Item                                   run top_route_11      run top_route_12
=====================================  ====================  ====================
Synthesis to the clock tree            19 min                15 min
First global route, overflow           19,091                18,653
Repair at global route                 256 band repeaters,   275 band repeaters,
                                       105 nets with no leg  110 nets with no leg
                                       on rows               on rows
Repair at global route, end (SS/FF)    +20.9 / +1.3 ps       +20.5 / +4.0 ps
Global route, overflow                 19,218                20,037
Global route, slack (estimate)         -90.2 ps setup,       -152.9 ps setup,
                                       -5.4 ps hold          -24.7 ps hold
=====================================  ====================  ====================

Overflow by layer at the final global route: M2 247, M4 5,196, M5 7,269, M6 4,162, M7
3,163.
