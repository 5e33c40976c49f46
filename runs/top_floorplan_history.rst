Top level: floorplan history
============================

The top's floorplan, placement, routing, grid, scan and clock settings were each reached
over several runs. The resulting settings are in *Dunlin-FEC floorplan and clocking*
(Top level), and this record keeps the runs that led to them, topic by topic, with the
figures before and after. The fuller records of the same runs are named in each section.

Die size
--------

The die is computed from the partitions' outlines (``flow/dunlin_fec/die.tcl``), so it
changed each time a partition or a band changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice outline (um)
     - Sequencer outline (um)
     - North band (um)
     - Die (um)
   * - top_place_views
     - 57.564 x 177.660 (placed)
     - the sequencer's own placed view
     - 20
     - 359.424 x 224.640
   * - top_grt_seq and later
     - 57.996 x 179.280
     - 58.698 x 77.490 (routed abstract)
     - 20
     - 361.152 x 226.800 (1.59:1)
   * - top_route_5 and later
     - 59.076 x 182.520 (rebuilt)
     - 58.698 x 77.490
     - 26
     - 366.336 x 235.440 (1.56:1)

The north band grew from the plan's 20 um to 26 um in run top_route_5 (design review
IM-4, run record *Top level: north band, clock groups and repair on a first global
route*). Before the partitions were rebuilt, bands of 22 and 24 um had cleared most of
the band's own 2-D overflow but raised the total to 19,621 and 18,666, most of the rise
on M5 and M7 (runs top_grt_north22 and top_grt_north24), so the band had stayed at 20 um
until then.

Regions and detailed placement
------------------------------

The placer counted any placement blockage into every region's fixed area and then
diverged, so the top uses no blockage (runs top_regions_1 and top_column_blockage).
``improve_placement`` moved registers out of their regions (DPL-0008), so detailed
placement stops after legalization (run top_dpo). Both are in the run record *Top
level: regions, blockages and detailed placement*.

Left free, the payload delay line was placed in the south band below SEQ, and its 512
inputs from the row registers crossed SEQ on M7 (run top_grt_channels). It was put in
the coded_out region for run top_grt_payload and now has a region of its own along the
east edge.

The pass_out strip shares the north band above S0 and S1 with lanes 0 and 1 of the FIFO
and the row registers, and its depth was set over three runs (run record *Top level:
placement timing in the north band*):

.. list-table::
   :header-rows: 1

   * - Run
     - pass_out strip (um)
     - FIFO entries and row registers spread out of the band
     - Global-route overflow, ten rounds
   * - top_grt_seq_pins and earlier
     - 7.56
     - 410 and 80, some as far as the south band
     -
   * - top_place_strip54
     - 5.4
     - 191 and 47
     - 15,354 (run top_grt_strip54)
   * - top_place_band
     - 3.78
     - fewer than at 5.4 um
     - 16,086 (run top_grt_band)

At 7.56 um the strip took 946 um2 of the 2,600 um2 of rows there for 171 um2 of
registers, and the rest of the band was then fuller than the target density.

Placement timing
----------------

Slack at the slow corner with ideal clocks and placement parasitics, before any timing
repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top_grt_seq_pins
     - before
     - -212.4
     - -1,871.6
     - ``u_row.row_data[21]``, from the FIFO's read select
   * - top_place_unbuffer
     - synthesis buffers removed
     - -456.8
     - -42,882.1
     - ``u_row.row_data[66]``, from the FIFO's read select
   * - top_place_band
     - pass_out strip 3.78 um, output repeaters
     - +41.7
     - 0
     - ``scan_out[5]``
   * - top_place_strip54
     - pass_out strip 5.4 um, output repeaters
     - +39.0
     - 0
     - ``scan_out[5]``

The timing-driven mode removed the synthesis buffers first, and repair_design then drove
the FIFO's read select, which reaches the multiplexers of all 512 row registers, through
a chain of 23 buffers along the band (run top_place_unbuffer). With the payload delay
line in a region, its first repair came on the unspread placement and had not ended
after seven minutes. Placement has run by wire length alone since. A target density of
0.60 was tried and the coded_out region did not converge at it (run
top_place_density60).

The worst path between registers in run top_place_strip54 is the read select into
``u_row.row_data[1]``, with 143.7 ps to spare. With the present synthesis the same path
is the worst endpoint of the top, at +11.2 ps (run top_place_head_source). The output
repeaters and the port buffer beside its source came from runs top_place_head and
top_place_head_source.

Crossbar routing
----------------

In the first global route with the routed sequencer (run top_grt_seq) the overflow was
highest over the east part of S1 and the west part of S2, where the crossbar converges
on SEQ's pins, since the top half of SEQ's edge holds 483 free M6 tracks for 512 nets.
These changes followed, each judged at global route with two congestion rounds (run
record *Top level: crossbar routing*):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Overflow after (before)
   * - No top M6 straps over the slices level with SEQ. Each slice gets M6 straps of
       its own from its south edge to below SEQ (pdn.tcl).
     - 18% more M6 tracks where the crossbar runs
     - 17,808 (20,022), run top_grt_straps
   * - No rows in the channels (floorplan.tcl)
     - The top's logic there crossed S3 and SEQ east-west
     - 16,397 against 21,204 with the rows kept (run top_grt_keep_channels, with
       every other change)
   * - The payload delay line in the coded_out region
     - Placed in the south band below SEQ, its inputs crossed SEQ on M7
     - 22,392 (23,626), run top_grt_payload
   * - Global-route reserve 10% on M6 and M7, 25% on M2 to M5 (fastroute.tcl)
     - Over the partitions M6 and M7 carry only long wires, with no pin access
     - 17,231 (22,392), run top_grt_layers
   * - SEQ's crossbar pins over its whole west and east edges (tested on a scratch
       view, then built into the sequencer, design review IM-2)
     - Spreads the crossbar over 75 um of height
     - 16,397 (17,231), run top_grt_seq_pins

Run top_grt_seq_pins tested the sequencer's pins on a copy of the routed abstract with
its pins moved, and the sequencer was then rebuilt with the pins in its own floorplan
(run seq_pins_slew10). Alternating M4 and M6 pins were prepared as well (the top's M6
wires would then enter without a via stack in the channel) but were never routed.

Two congestion rounds leave the router far from its best, so the counts compare runs and
do not predict detailed routing. With the flow's ten rounds the same placement still
overflowed 14,713 times (run top_grt_seq_pins_10). What overflowed in run
top_grt_seq_pins was the north band (the payload's 512 nets on their way east, beside
the FIFO and the row registers), the north-east corner of S1 where the north band meets
SEQ's west edge, the pass-through's repeaters, which the cut channels push to the 5 um
west margin and whose wires then cross S0, and the coded registers' south end.

.. figure:: ../doc/images/dunlin_fec_grt_overflow.png
   :width: 700px

   Global-route overflow of run top_grt_seq_pins: red east-west, blue north-south.

With the FIFO and the row registers held in the north band (run top_place_strip54), ten
rounds left 15,354 overflows (run top_grt_strip54), 4% more than before, on 4% less
wire. The 2-D overflow fell from 842 to 592 gcell edges, most of it over S0, where the
displaced registers' wires had crossed, while M4 and M6 in the band carried more. With
the present synthesis and the final flow the top met 941 ps at placement by 11.2 ps (run
top_place_head_source), and ten rounds left 14,983 overflows (run top_grt_head_source).

Routing on the rebuilt partitions
---------------------------------

On the rebuilt partitions, with the bands' clock trees and 12,217 hold buffers from the
repair after the tree, twenty rounds left 8,980 overflows (run top_route_1)::

    M4              987917        277160           28.05%             7 /  1 / 3078
    M5              879786        270471           30.74%             1 /  6 / 1566
    M6             1114902        271181           24.32%             8 /  0 / 3341
    M7             1635616        233992           14.31%             1 /  6 /  813
    Total          6959709       1660509           23.86%            21 / 17 / 8980

The flow's own global route stage does not finish on a route that leaves overflow, so
the top has run a global route stage of its own (ten rounds) since then and takes up the
flow at detailed routing. In run top_route_4 ten rounds left 11,253 overflows, and six
rounds of detailed routing brought the violations from 30,043 down to 700, not to zero
(run record *Top level: routing on the rebuilt partitions*).

The repair on a first global route and the ECO stage came next. With the coded registers
along the east edge of the east column, detailed routing left 429 violations and the ECO
round 165, all in the south-east corner (run top_route_5). Every coded output ran down
to that corner and west along the south band to its pin (runs top_grt_probe_5 and
top_route_5, design review IM-6). With the coded registers in a strip above their pins,
detailed routing left 4 violations in the north band and the ECO round none (run
top_route_7, run record *Top level: coded strip, chain ends and the ECO stage*).

.. list-table::
   :header-rows: 1

   * - Run
     - Coded registers
     - Overflow at global route
     - Violations after detailed routing
     - After the ECO round
   * - top_route_4
     - east column
     - 11,253
     - 700
     - no ECO stage
   * - top_route_5
     - east column
     - 18,590
     - 429
     - 165
   * - top_route_7
     - strip above the pins
     - 18,086
     - 4
     - 0

Power grid
----------

Up to run top_route_4 the slice grid's straps stopped below SEQ, to leave M6 over the
slices' north part to the crossbar. That part of each slice then had no strap. In a
static IR experiment on the database of run top_route_4, with each slice's 40.5 mW
spread over its height, its north rows dropped up to 404 mV through the slice's own M5
pins alone (an upper bound, since the slice's internal grid is not in its abstract).
With the straps added over the whole slice, the same model dropped 1.5 mV (0.22%). The
crossbar and payload used 1 to 3 of about 14 M6 tracks a micrometre over the slices in
run top_route_4, and the straps take 1.7. The straps have run over the whole slice
since run top_route_5 (design review IM-5).

Scan
----

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Result
   * - top_route_4
     - stitched by location alone across gate groups, top's flops ahead of S0
     - about 3,200 of the hold buffers after the tree on shift paths; sign-off's
       equivalence check found ``u_slice0/scan_in[0]`` to ``[7]`` changed (design
       review IM-3)
   * - top_route_5
     - sorted by clock group, cut from the group order alone, top's flops after S3
     - two chains wholly in the east column, ending 350 to 430 um from their pins on
       the west edge; ``scan_out[2]`` missed by 173 ps (design review IM-7)
   * - top_route_7
     - as top_route_5, each chain ending on a reserved flop nearest its pin
     - ``scan_out`` met in the functional mode at sign-off

Clocks
------

Run top_cts_skew showed that a single tree over the die runs between the bands and back,
with 912 ps of mean insertion and 266 ps of spread, since its branch points would fall
over the partitions (run record *Top level: clock tree and partition clocks*). With a
tree for each band the top's registers spread from 460 to 542 ps at the slow corner,
against 769 to 1,035 ps with a single tree (run top_cts_bands). On the rebuilt
partitions the top's registers spread from 422 to 534 ps (mean 472 ps) at the slow
corner and from 265 to 313 ps (mean 287 ps) at the fast one, and every partition's
registers came within 27 ps of the top's mean at both corners (run top_route_1).

With the coded registers on the south band's tree, which then spanned the die, their
capture clock came late against the east column's payload registers, and the first
global route read -80 ps of hold and 63 ns of total hold miss, against 8 ns with the
registers in the east column (runs top_route_6 and top_route_5). They have been on the
east band's tree since.

Padding the branches to their siblings' means left the pass-through's input registers
60.4 ps before the mean at sign-off, against the 47.1 ps that the specification allows
registers at ports (run top_route_5). The leaf padding at placement followed
(``CLOCK_LEAF_TOLERANCE``). In run top_route_7 it padded 10 nets, and once routed the
south band's tree still came out early, with registers at ports up to 76.1 ps before the
mean at sign-off (design review IM-8, open).

Not checked
-----------

The overflow counts with two congestion rounds were never carried through detailed
routing, so they rank the changes and do not show which of them detailed routing needed.
The alternating M4 and M6 sequencer pins were not routed.
