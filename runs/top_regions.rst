Top level: regions, blockages and detailed placement
====================================================

These runs set how the top keeps its own logic where the plan puts it. They ran with
placeholder views of both partitions (60.048 x 190.080 um and 60.048 x 80.190 um, pins on
the planned edges) before any abstract existed. top_regions_1 and top_regions_2 placed a
stand-in for the top's RTL with the real port list and about 7,300 flops. top_dpo placed
the top's RTL as first written, in a scratch copy whose FIFO array was made packed,
because Yosys left the unpacked array unmapped (``$mem_v2``, since fixed in the RTL).

Regions and soft blockages (top_regions_1)
------------------------------------------

The first floorplan gave the client input registers a region over the whole north band
and the pass-through and coded registers regions of their own, and put soft blockages
over the four channels and the central column below SEQ. Global placement diverged::

    [INFO GPL-0017] Fixed instances area:        14673.837 um^2      (every region)
    [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0100.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every blockage into the fixed area of every region, whether or not it
lies in the region, so each region's free area turns negative. It also keeps every cell
that is not in a region's group out of it, whatever the region's type, so a region over
the whole north band would have pushed the FIFO and the row registers out of the band.

Fix: no blockages, and each region only a strip about five times its registers' area
(7.56 um deep) next to its pins. The client input registers get none.

Strips without blockages (top_regions_2)
----------------------------------------

Global placement then converged (overflow 0.099 at iteration 957), with zero fixed area in
every region.

Detailed placement (top_dpo)
----------------------------

With the top's RTL, legalization kept every register in its region, but
``improve_placement`` then moved eight of them out::

    [WARNING DPL-0008] Region placement check failed (8).
     u_pass.pass_out\[512\]$_DFF_P_
     u_pass.pass_south\[2\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

Fix: ``ENABLE_DPO = 0`` for the top, and the region strips widened to whole sites. The next
run (top_place_stub) placed with every register in its region.

Hard blockage below SEQ (top_column_blockage)
---------------------------------------------

The central column below SEQ filled with the top's logic in top_place_slice. A hard
placement blockage there diverged as the soft ones had (GPL-0305, 5,836.7 um2 of fixed area
in each region). The rows below SEQ are now cut away in the floorplan instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Blockages
     - ``improve_placement``
     - Result
   * - top_regions_1
     - north band, pass_in, pass_out, coded_out
     - soft, channels and below SEQ
     - on
     - GPL-0305 in global placement
   * - top_regions_2
     - pass_in, pass_out, coded_out strips
     - none
     - on
     - global placement converged
   * - top_dpo
     - strips
     - none
     - on
     - DPL-0008, 8 registers out of their regions
   * - top_place_stub
     - strips on whole sites
     - none
     - off
     - placed, every register in its region
   * - top_column_blockage
     - strips on whole sites
     - hard, below SEQ
     - off
     - GPL-0305 in global placement
