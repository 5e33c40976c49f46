Sequencer: first placement
==========================

The first run of the sequencer (RTL of commit ed43180) went from synthesis to detailed
placement with the slice's mapping (ABC's delay script on LVT, ``-noabc``). It sets the
sequencer's size in the floorplan notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 16,788 (plan 19,000)
   * - Flops
     - 2,877
   * - Scan cell area
     - 2,206.8 um2
   * - Core
     - 56.538 x 75.330 um, starting utilization 51.8%
   * - WNS, slow corner
     - +42.3 ps
   * - SLVT
     - 0%

The tool's own lines::

    [INFO FLW-0902] Scan cell area 2206.8 um2, macros 0.0 um2, core 56.538 x 75.330 um at 52%
    worst slack max 42.25
    report: 16472 cells, 2877 flops, SLVT 0 (0.0%)
    slot_frame[8] (output)                213.00  170.75   42.25 (MET)
    u_control.slot_pending$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  888.70  721.88  166.82 (MET)

As in the slice, the worst paths are port paths within the 213 ps that the budgets leave,
and the worst path between registers (the mode controller's pending flag) keeps 167 ps.
Nothing needed fixing.

Not checked: the clock tree, routing and the IR drop.
