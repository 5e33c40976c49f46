Top level: north band, clock groups and repair on a first global route
=====================================================================

Run top_route_5 rebuilt the top from synthesis with five changes drawn from run
top_route_4 and its sign-off (run record *Top level: first full sign-off*). It ran on 8
or 9 threads in ``build/top5`` (``make final-dunlin_fec BUILD_DIR=...``), from the flow files of
commit 6b0eea4 (the ECO stage's as of commit daf84a7). Run top_route_6 tried one more change on the same flow and was stopped.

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

Detailed routing and the ECO round
----------------------------------

Six detailed-routing rounds on 9 threads left 429 violations (29,348 after the first
round), against 700 in run top_route_4, all of them now in the south-east corner. The
ECO stage (``make eco-dunlin_fec``) then ran three sessions on freshly extracted
parasitics. Its first two tries stopped, on a missing wire RC for setup buffering
(RSZ-0089) and on resized cells that found no free site in filled rows (DPL-0017), and
the stage now sets the wire RC, removes the fillers and legalizes with the level's
reach::

    [INFO FLW-0924] after routing: worst setup -104.0 ps, worst hold -16.8 ps at SS
    [INFO FLW-0924] after setup repair: worst setup 17.2 ps, worst hold -16.8 ps at SS
    [INFO FLW-0924] before hold repair: worst setup 118.6 ps, worst hold -21.7 ps at FF
    [INFO RSZ-0032] Inserted 999 hold buffers.
    [INFO FLW-0924] after hold repair: worst setup 118.6 ps, worst hold 4.0 ps at FF

The routing of the changed nets and of the 247 nets at the router's last violations
ended at 165 violations after ten rounds. On the parasitics extracted after it, setup
read -173.3 ps at SS, on ``scan_out[2]``, whose net was rerouted with a detour, and
-14 ps on the row registers; hold read -7.4 ps at FF.

The run was made in a build folder of its own, with the synthesis results and the
layout tech file copied from the previous one. That tech file's LEF paths count from the
DEF's folder, one level shallower, so the first GDS merge found no LEF and sign-off's
LVS found every cell out of place. The folder was then moved to ``build/dunlin_fec``,
where the paths resolve, and the GDS merged again before the sign-off run below. A
build from a clean checkout writes the tech file in place and does not meet this.

Sign-off
--------

``signoff run signoff/dunlin_fec.toml -j 12 --record`` on the final database, about 20
minutes, most of it in drc::

    SIGNOFF FAIL dunlin_fec (not signed off): 22 passed; failed: ir, drc, lvs, parasitics;
        open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Equivalence with the synthesized netlist and with the RTL, crossings and constraints now
pass, after the chain order and the case analysis on the fixed-zero check bits. Every
router violation, DRC marker and LVS short lies in the south-east corner (x 349 to 353
um, y 1 to 15 um), and the 9 opens are leaf clock nets that the ECO round rerouted. The
pending list still held run top_route_4's rows when the run started, so lvs and
parasitics count as failed; their rows were written from this run.

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_4
     - top_route_5
   * - Setup at SS (worst register endpoint)
     - -347.7 ps, 587 endpoints
     - -14.4 ps, 7 endpoints
   * - Setup at SS (scan_out in func)
     - -16.5 ps
     - -173.3 ps
   * - Hold at FF
     - -90.7 ps, 2,450 endpoints
     - -7.4 ps, 4 endpoints
   * - Slew over 320 ps at SS
     - 554 pins
     - 86 pins
   * - Port-register skew at SS
     - 90.5 ps, 907 registers
     - 60.4 ps, 68 registers
   * - Clock slew at TT
     - 81.6 ps, 30 pins
     - 95.0 ps, 40 pins
   * - Router violations
     - 700
     - 165 and 9 opens
   * - LVS shorts
     - 93
     - 18
   * - Equivalence, crossings, constrained
     - fail
     - pass
   * - Sign-off IR drop (VDD)
     - 4.19%
     - 4.19%

The project's own checks on the same outputs: scan shift through all eight chains of the
final netlist passed (2,537 to 2,543 flops a chain), the cells as placed are 119,853
against 121,000 (top 38,828 own), SLVT is 1.1% of the top's cells, and the late-change
trial leaves 37.4 ps on the client inputs and 160.1 ps on the coded outputs at SS.

Not checked
-----------

- No second ECO round was run on the final database.
- The fix for ``scan_out`` (ending each chain on its flop nearest the pin) and the coded
  strip were not routed.

Own checks after sign-off
-------------------------

- ``make ir-dunlin_fec``: ``top IR: PASS VDD 0.743%, VSS 0.670% (at most 1.0%)``, the worst
  load a clock buffer in the north band (5.20 mV); the slices' rows drop 1.54 mV at most.
  Added to the slice's own drop (``scripts/check_ir.py``): 1.50% VDD and 1.34% VSS
  against 3%.
- Flat timing (``scripts/flat_timing.py --top dunlin_fec``): ``FLAT TIMING FAIL``. Besides
  the top's own misses and the 13 nets without parasitics, hold inside ``u_slice0``
  reads -3.3 ps at FF on ``row_data_q[66]``, 9.2 ps worse than the slice alone (+5.9 ps),
  on the interface path from the top's row register. Setup inside the slices reads +53
  ps flat against +0.1 ps alone.
