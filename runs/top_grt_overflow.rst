Top level: where the global route overflows
===========================================

The top's global route ends with about 18,000 overflows, yet detailed routing ends with
no violation after its ECO round (run top_route_7). Ideas are judged at global route, so
this record finds where the overflow lies, by layer and by floorplan region, and whether
detailed routing clears it because the global router misreads the capacity there.

``make grt-map-dunlin_fec`` (``flow/dunlin_fec/grt_map.tcl``) routes a repaired database
with the stage's own settings (ten congestion rounds, 25% reserve on M2 to M5, 10% on M6
and M7), dumps the router's usage of each layer in percent of its capacity from the GUI's
routing congestion map, and ``scripts/grt_regions.py`` counts the gcells over 100% in each
region. Run grt_map_7 routed run top_route_7's ``5_0_grt_repair.odb`` on 3 threads in
4 minutes 38 seconds, with the same result as the run's own stage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1134121        238903           21.07%             3 /  0 / 51
    M3             1353410        352576           26.05%             0 /  1 / 1
    M4             1048573        300984           28.70%             8 /  0 / 4991
    M5              938015        241637           25.76%             1 /  9 / 7288
    M6             1115075        230979           20.71%             7 /  0 / 3036
    M7             1688235        153141            9.07%             1 /  7 / 2719
    Total          7277429       1518220           20.86%            20 / 17 / 18086

Gcells over 100% of their capacity, with the share of the region's gcells (run
grt_map_7):

=============  ============  ============  ============  ============
Region         M4 (H)        M5 (V)        M6 (H)        M7 (V)
=============  ============  ============  ============  ============
north band     2,671 (8.9%)  184 (0.6%)    2,095 (6.9%)  88 (0.3%)
channels       22 (0.1%)     1,933 (8.5%)  10 (0.0%)     1,369 (6.0%)
over slices    17            97            103           60
south band     8             0             2             0
=============  ============  ============  ============  ============

M2 and M3 hold 29 such gcells in all, and the east column, the west margin, the column
below SEQ and SEQ itself almost none. The overflow therefore lies in two places.

- The north band's horizontal layers. The band carries the FIFO, the row registers, the
  payload's 512 wires east and the crossbar's legs, as the floorplan guide says, and
  M4 and M6 are its only horizontal layers above the cells' own M2.
- The channels' vertical layers. The guides of run top_route_7 put about 16,400 um of
  M5 and M7 wire in the channels between the slices' height limits, and 16,170 um of it
  belongs to the crossbar (``cross_chunk`` 10,175 um, ``mem_word`` 5,995 um), which runs
  down the channels beside SEQ to SEQ's pins over the whole height of its west and east
  edges. Its overflow is spread evenly over the channel's width (194 to 413 gcells at
  each distance of 0 to 5 um from the nearest partition edge on M5), so it is demand in
  the channel, not a misread of the partitions' edges.

Whether the router misreads the capacity was read from the same maps, counting the
gcells over the layer's raw capacity, that is over 133% of the reserved capacity on M2
to M5 and over 111% on M6 and M7:

=====  ===================  ======================
Layer  Over reserved        Over raw capacity
=====  ===================  ======================
M4     2,718                89
M5     2,219                616
M6     2,210                756
M7     1,517                706
=====  ===================  ======================

On M4, 97% of the overflowed gcells lie within the 25% that the global router keeps in
reserve for pin access, which detailed routing may use, and on M5 72%. On M6 and M7 about
half exceed the raw capacity, and detailed routing clears them by detours into the
neighbouring gcells of the same band or channel. The global route therefore overstates
M4 and M5, and its total does not predict detailed routing. What it predicts is where the
detours go, so changes are compared by the counts per region above rather than by the
total.

Not done in this revision: relieving the channels (wider channels, up to the 12 um that
the specification allows, would add about 8 um to the die) or taking the reserve off M4
and M5 in the north band by a region adjustment. The map of the first route after the
clock tree in runs top_route_8 and top_route_9 (runs grt_map_8 and grt_map_9) is in the
record *Top level: a south band of 17.28 um*. With the south band at 25.92 um it shows
the same two places as above, and with the band at 17.28 um a third, the south band and
the wires over S3 beside the coded strip.
