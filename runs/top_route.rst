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

Sign-off timing
---------------

The sign-off tool's timing checks alone (``signoff run signoff/dunlin_fec.toml --only
timing``) on the final database of run top_route_4, with the partitions timed by their
Liberty views::

    fail setup/func/SS: -0.34774 ns (at least 0), u_fifo.read_index[1]$_SDFFE_PN0P_/QN to u_row.row_data[1]$_SDFF_PN0_/D; 587 of 19528 endpoints miss
    fail hold/func/FF: -0.090747 ns (at least 0), u_output.control[20]$_SDFF_PN0_/QN to u_fifo.g_entry[3].data[496]$_DFF_P_/SI; 2450 of 19528 endpoints miss
    fail slew/func/SS: 554 pins over; worst wire3692/A 0.7893 ns (at most 0.32)

The setup miss is the FIFO's read select into the row registers, which met timing at
placement; the hold misses are mostly scan paths between registers of different
clock-gate trees. Both are listed in ``signoff/pending``.

Not checked
-----------

- The rest of the top's sign-off (function, equivalence, layout, DRC, LVS, IR drop) has
  not run on this database.
- No timing repair runs after global routing, so the slack above is that of the clock
  tree's repair read on global-route parasitics.
