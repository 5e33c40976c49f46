Top level: first global route
=============================

Run top_grt_views routed the placed top of top_place_views globally on M2 to M7, with the
platform's layer adjustment of 0.25 and two congestion iterations, in a session of its
own. A first attempt with the default 50 iterations was stopped after 36 minutes, at
extra iteration 34, still congested.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1017050        193689           19.04%             3 /  1 / 2447
    M4              951392        213020           22.39%             9 /  0 / 9042
    M5              857992        200129           23.33%             1 / 14 / 4523
    M6              849900        227990           26.83%             6 /  0 / 5806
    M7             1212750         99571            8.21%             1 /  7 / 1602
    Total          6109037       1288242           21.09%            21 / 25 / 23495

Cause
-----

The overflow is not in the bands but over the partitions, and it is the crossbar's.

.. list-table::
   :header-rows: 1

   * - Where
     - Overflow
     - Congested gcells
   * - over SEQ
     - 1,956
     - 1,457, of which 1,449 have no capacity at all
   * - over S3
     - 1,563
     - 1,472
   * - over S1
     - 1,463
     - 946
   * - over S2
     - 951
     - 879
   * - channels
     - 739
     - 397
   * - north band
     - 58
     - 52

Of the nets named in congested gcells, ``cross_chunk`` and ``mem_word`` make up 11,119
entries against 880 for ``row_data`` and 138 for ``client_data``. Over a slice only M6
runs east-west, less the top's M6 straps, and over SEQ no layer does. The 512 crossbar
nets on each side must reach SEQ's pins in the top half of its edge (about 39 um) from the
slices' north edges, so they need more M6 tracks over S1 and S2 than that height holds.

Options, not tried yet
----------------------

- Spread SEQ's crossbar pins over its whole west and east edges, or over M4 and M6.
- Widen the top's M6 strap pitch over the slices, which need the straps only to reach
  their M5 supply pins.
- Raise the north band so that part of the crossbar runs in it on M2, M4 and M6.
