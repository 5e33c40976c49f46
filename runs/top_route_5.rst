Top level: north band, clock groups and repair on a first global route
=====================================================================

Run top_route_5 rebuilt the top from synthesis with five changes drawn from run
top_route_4 and its sign-off (run record *Top level: first full sign-off*). It ran on 8
or 9 threads in ``build/top5`` (``make final-dunlin_fec BUILD_DIR=...``), from the flow of
commit 6b0eea4. Run top_route_6 tried one more change on the same flow and was stopped.

Cause
-----

In run top_route_4 the north band's east-west wires filled M4 and M6 to 100 to 120% of
their tracks, and the band held 696 of the 1,183 overflows in the global route's
congestion report. M6 over the slices carried only 1 to 3 of its 14 tracks a
micrometre. Timing that met after the tree's repair (+0.4 ps setup, +2.4 ps hold) read
-208 ps and -102 ps on the global route, and nothing repaired it afterwards. Two
causes stood out in the paths:

- The FIFO's read select and its long nets carried 40 to 80% more capacitance once
  routed than in the placement estimate that the repair used.
- The tree builder gave each FIFO entry's gate levels in which one buffer drives up to 15
  leaf buffers over about 200 um. The worst hold path's capture clock came 62 ps later
  on such a net than estimated.

About 1,150 of the 2,450 hold misses at FF were shift paths between FIFO entries behind
different clock gates, since the chains were stitched by location alone.

Fix
---

- The north band is 26 um high in place of 20 (die 366.3 x 235.4 um, 1.56:1).
- The slices' M6 straps run over the whole slice (*Dunlin-FEC floorplan and clocking*,
  Power grid).
- Scan chains are stitched by clock group: each gate's flops, then each band's, in a
  snake within the group. The chains run through the partitions first and end on the
  top's flops, so that every partition input keeps its RTL net.
- The clock hook splits every tree net whose loads spread wider than 60 um into groups
  along its long side, each behind a copy of the net's driver (302 buffers).
- Repair after the tree aims at 20 ps of setup. A stage of the project's own
  (``grt_repair.tcl``) then routes once, repairs slew, setup and hold on that route's
  parasitics and legalizes, and the global route stage routes the result afresh.

Placement probes
----------------

Each placement was routed globally alone, with ten rounds, before its clock tree
(``make grt-probe-dunlin_fec``):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow (3-D)
     - Congestion report (2-D), by place
   * - top_grt_probe_4
     - run top_route_4, 20 um band
     - 13,227
     - 926: north band 436, over the partitions 252, south band 222
   * - top_grt_probe_5
     - 26 um band, straps over the whole slices
     - 18,086
     - 289: south-east corner 252
   * - top_grt_probe_5_straps
     - as top_grt_probe_5, slice straps north of SEQ removed in the session
     - 19,061
     - not read
   * - top_grt_probe_6
     - as top_grt_probe_5, coded registers in a strip above their pins
     - 17,215
     - 64

The taller band clears the band's own 2-D overflow, while the 3-D overflow on M5 and M7
rises, as it did for bands of 22 and 24 um in earlier runs (top_grt_north22 and
top_grt_north24). The straps over the slices' north part add no overflow. What is left
in 2-D lies in the south-east corner, where the outputs of the coded registers, held
along the east edge, turn west along the south band to their pins.

Clock tree and global route
---------------------------

::

    [INFO FLW-0947] Split long clock nets: 302 buffers
    [INFO FLW-0944] slow: top registers from 421.5 to 531.4 ps, mean 469.1 ps
    [INFO RSZ-0032] Inserted 6474 hold buffers.
    worst slack max 33.80
    worst slack min 2.40

The tree's repair needed 6,474 hold buffers, against 12,217 in run top_route_4. On the
first global route the slack read -290.9 ps and -68.5 ps. Repair on that route left
setup at -96 ps on one endpoint, ``scan_out[2]``, whose chain ends on a flop far from
its pin, and hold at +4.0 ps. The second route read -27.4 ps and -17.1 ps, with 18,590
overflows.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - top_route_4, global route
     - -208.3
     - -101.9
     - 11,253
   * - top_route_5, after the tree (placement estimate)
     - +33.8
     - +2.4
     -
   * - top_route_5, first global route
     - -290.9
     - -68.5
     - 17,655
   * - top_route_5, after repair on it
     - -96.0
     - +4.0
     -
   * - top_route_5, second global route
     - -27.4
     - -17.1
     - 18,590

Run top_route_6
---------------

Run top_route_6 also held the coded registers in a strip above their pins, which cleared
the south-east corner in its probe. Its tree needed 9,055 hold buffers, and its first
global route read -174.7 ps and -80.0 ps, most of the hold misses on the top's check
registers behind the slices. Hold repair on that route had not ended after 40 minutes
and was stopped, so the change was taken back and is not in the flow.
