Top level: a south band of 17.28 um
===================================

Run top_route_8 built the top from synthesis with the flow of commit 8e07ae9 (its ECO
stage files were taken to commit 7998e3a before global routing started) on 8 threads,
to meet the specification's die area of at most 83,500 um2 with the slices as they are.
It was stopped in detailed routing.

Change
------

The south band's cells filled 14% of it in run top_route_7, against 37% in the north
band and 17% in the east column, so the band went from 25.92 to 17.28 um
(``SOUTH_BAND = 17``). The pass_in strip (7.56 um) and the coded strip (15.12 um) still
fit. The die came out at 366.336 x 226.800 um, 83,085 um2 and 1.62:1. The run also
carried the other changes of this revision: the FIFO's read index kept once a 64 bits,
clock leaves split at 30 um (665 split buffers), repair buffers left off the rows moved
to their drivers, and the clock balance and slow-corner hold repair in the ECO stage.

Result
------

The first global route, on the database after the clock tree, overflowed more than run
top_route_9's, which differs from this run only in the 25.92 um band::

    top_route_8 (17.28 um)                         top_route_9 (25.92 um)
    M2   1046386   232643   22.23%   11 / 0 / 2213    M2   1133727   232698   20.53%   2 / 0 / 34
    M4    968295   303919   31.39%   10 / 0 / 7238    M4   1048573   296513   28.28%   8 / 0 / 4221
    M6   1051021   270789   25.76%    7 / 0 / 5798    M6   1115075   229220   20.56%   7 / 0 / 3262
    Total                                   24845     Total                                   17428

The usage map of the same route (``make grt-map-dunlin_fec`` on ``4_cts.odb``, runs
grt_map_8 and grt_map_9) puts the difference in the south band and over S3. Gcells over
100% of capacity:

============  ==========  ==========  ==========
Region        M2          M4          M6
============  ==========  ==========  ==========
south band    646 (23)    660 (6)     396 (2)
over S3       97 (0)      334 (2)     945 (2)
============  ==========  ==========  ==========

(run top_route_9's figures in brackets). The coded strip fills the band's full height
above its 516 pins, so the east tree's branches to it, its hold buffers and the payload
wires that reach it are pushed over S3 on M6 and sideways on M2 and M4. On that route the
coded registers' clock came 213 ps after the check registers that feed them at FF (475
against 262 ps), and hold read -136 ps on ``u_output.coded_data[265]`` against -43 ps
in run top_route_9. The repair on the first route then ran 1 hour 56 minutes, and the
final global route overflowed 29,344 times with -385 ps of setup. The first pass of
detailed routing left 65,849 violations, and the run was stopped there.

Conclusion
----------

The south band cannot give up the 8.6 um: the coded strip needs the rows above it for
its tree and its hold buffers. The die area stays open in ``signoff/pending`` at run
top_route_9's 86,250.1 um2. Of the three sources that the limits allow, the slices'
outline is the one left to try (run record *Slice: three attempts at 52%*, whose best
floorplan converges at global route but stops in the flow's repair), and the east column
(17% filled) the other, at the cost of room for the late change's coded wires.

Not checked: detailed routing to its end, the ECO stage and sign-off.
