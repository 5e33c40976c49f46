Slice: floorplan history
========================

The slice's floorplan and clock settings are in *Dunlin-FEC floorplan and clocking*
(Encoder slice). This record keeps the runs that set them. The fuller records are
*Slice: routability against starting utilization*, *Slice: routed at 46% with the hold
contract* and *Slice: rebuilt with the ECO stage*.

Starting utilization
--------------------

The specification asks for 52%. At 52% the slice's global route did not converge and
was stopped, while 40% and 46% routed with no overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Global route
   * - slice_util40
     - 40%
     - no overflow
   * - slice_util46
     - 46%
     - no overflow
   * - slice_util52
     - 52%
     - not converged, stopped

The slice has been sized at 46% since. Its outline is held at the one that run
slice_route_46 gave (``LEVEL_CORE_SIZE``), so that the top's die stays. The netlist of
run slice_rebuild has 2,130.5 um2 of scan cells and would come out one row lower, so its
starting utilization is 45.8%. The miss stays listed in ``signoff/pending``.

Rows above the SRAM stacks
--------------------------

With rows over the stacks, the north band's cells spilled their wires across the SRAMs.
Cutting the rows in a band above the stacks (``MACRO_ROWS_HALO_Y``) moved the port logic
to the column's top:

.. list-table::
   :header-rows: 1

   * - Run
     - Rows above the stacks
     - Global-route overflow
   * - slice_grt_adjust
     - kept
     - 3,884 (5 iterations)
   * - slice_halo_4
     - cut for 4 um
     - 8,401
   * - slice_halo_8
     - cut for 8 um
     - 113
   * - slice_route_46
     - cut for 8 um, at 46%
     - 0

At 46% the band is 11 um high, so its top 3 um keep their rows.

Clock slew and signal slew
--------------------------

In run slice_eco_46 the tree builder hung the address registers of check word 1, which
sit about 50 um north of the rest of their gated branch, on leaves up to 93 um away, at
89.8 ps of clock slew at TT against the limit of 60. The same run left 32 pins over the
320 ps slew limit at the slow corner, most of them XNOR inputs in the column's middle,
driven by port registers about 75 um to the north, because the estimated wires read
short against the extracted ones. Two settings followed:

.. list-table::
   :header-rows: 1

   * - Setting
     - slice_eco_46
     - slice_rebuild
   * - ``CLOCK_SINK_REACH_UM = 30`` (own leaf buffer for far sinks)
     - 89.8 ps clock slew at TT
     - 32.6 ps, 16 flops moved to four buffers
   * - ``SLEW_MARGIN = 25``
     - 32 pins over 320 ps at SS
     - none

ECO stage
---------

The flow's hold repair, which sees both corners in one session, put four or five hold
buffers on many inputs that need one or two, and those inputs then missed setup at the
slow corner (-90.7 ps on ``row_data_q[114]`` in run slice_rebuild before its ECO rounds).
The ECO stage was first run on the database of slice_route_46 (run slice_eco_stage) and
then built into ``make final-fec_slice`` for run slice_rebuild:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold (ps)
     - Router violations
   * - slice_route_46
     - -73.3
     - +1.5
     - 0
   * - slice_eco_stage
     - +0.3
     - +5.9
     - 0
   * - slice_rebuild
     - +0.05
     - +5.9
     - 1 after detailed routing (``capture_q[95]`` against ``u_bank2`` on M2), 0
       after the ECO rounds

In run slice_rebuild the rounds removed 114 hold buffers, added 36 and swapped 20 cells
to SLVT. The +0.05 ps of setup at sign-off is a very thin margin.

Not checked
-----------

No run between 46% and 52% is recorded, so 46% is the highest of the three runs that
routed, not a measured limit.
