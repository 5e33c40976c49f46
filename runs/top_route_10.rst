Top level: a rebuild with the long-net rules (stopped in its first ECO round)
==========================================================================

Run top_route_10 built the top from synthesis with ``make final-dunlin_fec`` on 8
threads, to show that the long-net rules of run top_route_9d work from the start of a
build: repeaters at band sites after the first global route, layers assigned by
resistance in every global route, clock leaves cut into windows of equal width, and the
ECO stage as ``eco_stage.sh``. Synthesis to the clock tree ran on commit b8de521, the
global-route repair stopped at once on a division by zero (``insert_buffer`` needs the
detailed placer's grid, fixed in commit 24398a4), and the run went on from there on
commit 24398a4. The south band is 25 um, the committed default again.

It was stopped in its first ECO round, to give its memory to
the late revision and the base's last ECO round: the three routes did not fit in 47 GB
together (one was killed by the kernel). Nothing of it is signed off.

Figures
-------

====================================  ========================  ==========================
Item                                  run top_route_9           run top_route_10
====================================  ========================  ==========================
First global route, overflow          17,428                    19,252
Repair at global route                47 min                    21 min; 229 long nets near
                                                                a limit, 222 band repeaters,
                                                                93 with no leg on rows
Global route, overflow                17,911                    20,246
Slack at global route, SS             not recorded              -25.3 ps setup, -15.4 ps hold
Detailed route violations             28,670 to 0               31,284, 7,140, 5,566, 456,
                                                                17, 3
ECO round 1, clock balance            (run 9)                   registers at ports from
                                                                104.7 to 40.8 ps of the mean
                                                                at SS (estimates)
ECO round 1, setup and hold repair    (run 9)                   setup -56.4 to +5.9 ps at
                                                                SS, hold -23.4 to +4.0 ps
                                                                at FF (estimates)
====================================  ========================  ==========================

The round's route stopped on a pin without access point
(``u_output.coded_data[221]/D``, DRT-1231) after two iterations, and the stage wrote the
database with that cell's four nets freed and started the route again in a fresh session
(``eco_reroute.tcl``), the first use of that path; it was stopped while routing.

What it shows
-------------

- The band repeaters and the layer rule run from the first global route, and the
  detailed route converged to 3 violations, as in earlier builds.
- The global route's overflow rose by about 2,300 (19,252 and 20,246 against 17,428 and
  17,911), the cost of the upper layers that the resistance-aware assignment prefers.
- The run says nothing yet about slew, the clocks or flat timing after the ECO stage.
