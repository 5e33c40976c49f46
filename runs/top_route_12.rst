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

Detailed route
--------------

The detailed route read 33,380, 8,605, 6,849, 1,460, 1,051 and 957 violations (run
top_route_11: 32,217 to 468). All but 29 lie at the strip's new west end, x 278 to 282
um and y 0 to 16 um, on the supply rails (129), the coded registers' scan enable tree
(``net4969`` to ``net4971``, 82), the east tree's first leaf and the coded nets there.
The crowding moved east with the strip: the patch of band west of the strip is not its
cause. The run was stopped after its detailed route and the offset set back to 0.

What differs from run top_route_10, which routed that end clean (3 violations left by
the detailed route), is above all the band over the strip: the strip is 15.12 um deep in
both, so the south band's 2.16 um less height leaves the strip's feeding logic 8.6 um
above it in place of 10.8 um, and the logic spills to the strip's west end. A shallower
coded strip, or the height taken from the north band instead, are the next attempts;
neither has run.

A look at the placement after the global-route repair (``5_1_grt.odb``) of the three
runs, in a window from 8 um west to 6 um east of the strip's first coded pin and 24 um
up from the die's edge (cells by their centres, taps and fill left out; ``scripts/strip_density.tcl``):

==============  =========  ====================  ==============================
Run             Cells      Cell area             of which west of the strip
==============  =========  ====================  ==============================
top_route_10    846        109.9 um2 (33%)       572 cells, 47.7 um2 (25%)
top_route_11    952        117.4 um2 (35%)       699 cells, 57.4 um2 (30%)
top_route_12    962        116.8 um2 (35%)       698 cells, 56.4 um2 (29%)
==============  =========  ====================  ==============================

The runs that left violations there hold about 110 cells more in that window than the
one that routed clean, nearly all west of the strip, whether the strip starts at S3's
edge or 4 um east of it. Placement density alone differs by two points, so it does not
tell such a corner apart before detailed routing.
