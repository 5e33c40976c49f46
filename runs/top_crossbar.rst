Top level: crossbar routing
===========================

These runs placed the top (``NUM_CORES = 4``) on the routed sequencer's abstract and on a
view of the slice written from its clock-tree database of the same day (LEF by
``write_abstract_lef``, Liberty by ``write_timing_model`` at each corner with placement
parasitics), since the slice has no abstract yet. Each was then routed globally on M2 to
M7 with two congestion rounds, in a session of its own, and the overflow was sorted by
where its gcells lie. Runs top_grt_straps and top_grt_layers changed only the global
route's session on the database of the run before them. The sequencer's pins were moved
for top_grt_seq_pins and top_grt_keep_channels in a scratch copy of its abstract.

Cause
-----

On the first route with the routed sequencer, the overflow sat over S1's east part and
S2's west part, where the crossbar converges on SEQ's pins, over SEQ and S3, where the
top's logic in the channels sent its nets east-west, and in the channels::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              964806        237330           24.60%             9 /  1 / 7545
    M6              865040        216830           25.07%             7 /  1 / 5364
    Total          6183774       1402831           22.69%            21 / 28 / 20022

Over a slice only M6 runs east-west, and SEQ's crossbar pins span 37.7 um, which holds
483 free M6 tracks beside the top's straps for 512 nets (*Dunlin-FEC floorplan and
clocking*, Routing). Of the cells between the bands, 724 were payload delay registers,
443 FIFO entries and 1,343 placement buffers.

Once the channels had no rows, the payload delay line went to the south band below SEQ,
and its 512 inputs from the row registers crossed SEQ, where the top has only M7::

    net11392: u_output.payload_delay\[136\]$_DFF_P_/D@169,25 place11392/Y@168,213

Fix
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Worst region (2-D overflow)
   * - top_grt_seq
     - flow as before, routed sequencer
     - 20,022
     - S1 1,999, SEQ 1,846, channels 1,049
   * - top_grt_straps
     - no M6 straps in the crossbar's height (session only)
     - 17,808
     - SEQ 1,867, S1 1,280, channels 880
   * - top_grt_channels
     - no rows in the channels, slices' own M6 straps below SEQ
     - 23,626
     - SEQ 5,123 north-south (payload delay line)
   * - top_grt_payload
     - payload delay line in the coded_out region, placement by wire length
     - 22,392
     - north band 2,906, S1 702, S0 592
   * - top_grt_layers
     - global-route reserve 10% on M6 and M7 (session only)
     - 17,231
     - north band 1,486, SEQ 402, S0 350
   * - top_grt_seq_pins
     - SEQ's crossbar pins over its whole edges on M4 (scratch view), reserve as above
     - 16,397
     - north band 914, S0 415, S1 282
   * - top_grt_keep_channels
     - as top_grt_seq_pins, with the channel rows kept
     - 21,204
     - SEQ 4,641 east-west

The flow now has the first five changes. The sequencer's pins are a proposal to its own
floorplan. With ten congestion rounds, as the flow now sets, the same placement
(top_grt_seq_pins_10) still overflows, on M4 above all, in four and a half minutes::

    M4              972459        286060           29.42%             8 /  0 / 6424
    M6             1099400        248429           22.60%             6 /  0 / 3693
    Total          6831404       1508842           22.09%            21 / 16 / 14713

Its 2-D overflow is 842 gcell edges: north band 297, south band 246 (the coded registers'
south end), S0 158 (the pass-through's repeaters), S1 101 and S3 33. Its placement, before any timing repair, misses setup by 212 ps at the slow corner::

    Startpoint: u_fifo.read_index[1]$_SDFFE_PN0P_
    Endpoint: u_row.row_data[21]$_SDFF_PN0_
        10   34.9   87.9   48.6  146.5 v _22926_/Y (BUFx4f_ASAP7_75t_L)
         3   22.5   19.0   67.6  747.5 v wire2133/Y (BUFx12f_ASAP7_75t_L)
                             -212.4   slack (VIOLATED)

The FIFO's read select fans out to the row registers over the whole north band through
ten buffers. The placement by wire length alone and the denser north band are the likely
cause. ``scan_out`` misses by up to 179 ps as well, since the chains end in S3 and the
pins are on the west edge. Run top_place_views had met 941 ps by 127 ps.

Not checked
-----------

- Detailed routing, the clock tree and timing repair have not run on the top.
- The slice's view comes from its clock-tree database, not from a routed abstract.
- The remaining overflow: the north band carries the payload's 512 nets east beside the
  FIFO, the pass-through's repeaters stand in the 5 um west margin (the only rows between
  the bands besides the east column) and their wires cross S0, and the coded registers'
  south end is crowded.
- The IR drop with the slices fed from their south part only.
- The M4 and M6 alternating pin variant of the sequencer was prepared but not routed.
