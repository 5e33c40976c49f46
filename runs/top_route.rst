Top level: routing on the rebuilt partitions
============================================

These runs took the top through synthesis, placement, the bands' clock trees and routing
on the abstracts of the rebuilt slice (its ECO stage, commit 8c3784a) and the rebuilt
sequencer with its crossbar pins over its whole edges (run seq_pins_slew10), on 8 to 14
threads. They share one placement and one clock tree database (``4_cts.odb``), whose
repair left +0.43 ps of setup and +2.38 ps of hold on placement parasitics after 12,217
hold buffers.

Cause
-----

The flow's global route stage does not finish on a route that is allowed to leave
overflow. In run top_route_1 twenty congestion rounds left 8,980 overflows, and the
repair after global routing then started an incremental reroute that had not ended after
25 minutes, so the run was stopped. With that repair skipped (run top_route_2), the
stage's incremental reroute after power recovery, which changes no net, stopped on the
same overflow::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

With that reroute given the same allowance (run top_route_3), the parasitics estimate
after it found no route::

    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Fix
---

The top's global route is a stage of the project's own (``flow/dunlin_fec/global_route.tcl``,
``make grt-dunlin_fec``): pin access, one global route that may leave overflow, a timing
report on its parasitics, the guides and the database. ``make route-dunlin_fec`` then
takes up the flow at detailed routing. The route has ten congestion rounds, since twenty
took 20 minutes for 8,980 overflows. Run top_route_4::

    Total          6959709       1506133           21.64%            22 / 19 / 11253
    worst slack max -208.32
    worst slack min -101.86

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Outcome
   * - top_route_1
     - flow's stage, 20 rounds, 8,980 overflows
     - stopped in the incremental reroute after repair (25 minutes)
   * - top_route_2
     - flow's stage, 20 rounds, no repair after it
     - GRT-0116 in the reroute after power recovery
   * - top_route_3
     - as top_route_2, the reroutes allowed to leave overflow
     - EST-0005 in the parasitics estimate
   * - top_route_4
     - project's stage, 10 rounds, 11,253 overflows
     - 700 violations after six detailed-routing rounds

Detailed routing
----------------

Detailed routing ran six rounds (``DETAILED_ROUTE_END_ITERATION = 5``) on 15 threads in
54 minutes and 22 GB, since a first attempt at fifteen rounds took about ten minutes a
round and was stopped in its first round. The violations fell round by round but did
not reach zero::

    [INFO DRT-0199]   Number of violations = 30043.
    [INFO DRT-0199]   Number of violations = 8358.
    [INFO DRT-0199]   Number of violations = 6245.
    [INFO DRT-0199]   Number of violations = 1609.
    [INFO DRT-0199]   Number of violations = 905.
    [INFO DRT-0199]   Number of violations = 700.

The flow's final report then stopped on the extracted SPEF (STA-1670): the clock hook
had named its delay buffers and their nets after clock-gate nets whose names keep the
database's escapes (``clkbuf_1_0_0_u_fifo_g_entry\_3\__entry_clk_skew1_net``). The
hook now drops the escapes. The 215 nets and 215 buffers of this run were renamed the
same way in its ``6_1_fill.odb`` by a one-off session before the final report was run
again, so the database matches what the corrected hook writes.

Not checked
-----------

- No timing repair runs after global routing, so the slack above is that of the clock
  tree's repair read on global-route parasitics.
