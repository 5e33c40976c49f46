Top level: first placements
===========================

Four runs took the top (RTL of commit ed43180 for the last three) through detailed
placement, each with ``NUM_CORES = 4``. No partition had an abstract yet, so the
partitions were read from views written from their own placed databases (runs
slice_map_lvt and seq_place: LEF by ``write_abstract_lef``, Liberty by
``write_timing_model`` at each corner with placement parasitics), or from a placeholder of
the planned 60.048 x 80.190 um sequencer with its pins on the planned edges. Slack is the
slow corner's, with ideal clocks and placement parasitics, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Central column below SEQ
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - top_place_stub
     - both placeholders, RTL before ed43180
     - open
     - -65.8
     - -347.0
     - -0.4
     - 21,817
     - 4,111
   * - top_place_slice
     - slice from its placement
     - open
     - -219.0
     - -10,834.3
     - -0.4
     - 25,987
     - 4,712
   * - top_place_column
     - slice from its placement
     - rows cut
     - -9.2
     - -14.8
     - -0.5
     - 25,890
     - 4,697
   * - top_place_views
     - both from their placements
     - rows cut
     - +126.7
     - 0
     - -0.5
     - 25,866
     - 4,694

Cause
-----

In top_place_slice the placer spread a cloud of the top's cells over the empty central
column below SEQ, between the north band and the south band. The output stage's reset
and enable terms then fanned out from there to the coded registers in the east column,
through eleven buffers::

    Startpoint: u_reset.reset_n$_DFF_P_
    Endpoint: u_output.coded_data[76]$_SDFF_PP0_
         4   20.3  135.6   75.9  149.8 ^ _27639_/Y (OR2x2_ASAP7_75t_L)
     3   22.8   54.9  195.5  544.5 v place8202/Y (BUFx5_ASAP7_75t_L)
                            1103.6   data arrival time
                            -219.0   slack (VIOLATED)

Fix
---

The floorplan cuts away the rows below SEQ (360 rows), so the top's logic stays in the
bands, the east column and the channels, as planned. A placement blockage could not be
used there (see top_regions). The worst path is now the same enable term over a shorter
distance, 9 ps short before any repair::

    Startpoint: u_output.control[24]$_SDFF_PN0_
    Endpoint: u_output.coded_data[170]$_SDFF_PP0_
                             882.9   data arrival time
                              -9.2   slack (VIOLATED)

With the sequencer's own view (top_place_views) the die shrank to 359.424 x 224.640 um
and every path met 941 ps before repair. Its first detailed placement stopped on one
register that global placement had left in the rowless column, 476 sites from the
nearest free site::

    [INFO DPL-0035]  u_output.payload_delay\[1553\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

About 140 cells were left there. ``DETAIL_PLACEMENT_ARGS = -max_displacement {1200 100}``
lets legalization carry them to the channels beside SEQ.

The floorplan check passes on top_place_column and top_place_views
(``make check-plan-dunlin_fec``), with the eight chains traced from ``scan_in`` through
1,050 or 1,051 top flops and the five partitions to ``scan_out``.

Not checked
-----------

- The partitions' views come from their placed databases, not from routed abstracts,
  so their clock insertion delays and final port timing are not in these runs.
- No clock tree, timing repair, global routing or IR drop analysis has run on the top.
  Global placement's own estimate of routing congestion was 1.36 (weighted), so global
  routing may overflow near the north band.
- The shift mode was not timed.
