Slice: routed at 46% with the hold contract
===========================================

Run slice_route_46 took the slice from synthesis to the final database and its abstract,
with the starting utilization at 46% and the partitions' hold contract in both SDCs
(inputs ``-min 20``, outputs ``-min -20``). The rows cut 8 um above the SRAMs and the 5%
layer adjustment on M3 to M5 were kept. Runs slice_grt_60 (50%, minimum input delay of
0 ps) and slice_util46 (46%, rows up to the SRAMs) are the references.

Clock tree and global route
---------------------------

The flow's own lines::

    [INFO FLW-0902] Scan cell area 2130.8 um2, macros 5617.9 um2, core 56.916 x 180.360 um at 46%
    [INFO FLW-0914] 531 port registers, 20 of their leaves clocked 1 buffers early
    [INFO RSZ-0046] Found 773 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1876 hold buffers.
    worst slack max -7.11
    worst slack min 9.61
    Total           672214        293213           43.62%             0 /  0 /  0
    [INFO RSZ-0094] Found 33 endpoints with setup violations.
    final |  0 |  52 |  0 |  0 |  0 | +0.0% |  0.839 |  0.0 |  0.0 |  0 | mem_word[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The global route converged with no overflow in 5 s. Repair at global route fixed the 33
output paths of ``mem_word`` (-38.8 ps) by 46 swaps to SLVT and 6 upsizes, and left
+0.8 ps of setup and +8.0 ps of hold in the flow's view. Detailed routing converged in
12 iterations (7,617, 2,746, 2,398, 381, 150, 68, 38, 38, 1, 1, 1 and 0 violations) in
31 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/fec_slice.toml --only timing,layout,routing``::

    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.073278 ns (at least 0), row_data[26] to row_data_q[26]$_DFF_P_/D; 81 of 4823 endpoints miss, by 1.994 ns in all
            fail output_setup/func/SS: -0.011059 ns (at least 0), mem_word[111]$_DFF_P_/QN to mem_word[111]; 3 of 260 endpoints miss, by 0.01275 ns in all
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 34 pins over; worst place1591/A 0.3862 ns (at most 0.32), _11273_/A 0.3699 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 89.772 ps (at most 60), gen_check[1].addr_q[4]$_DFF_P_/CLK; 4 of 2130 pins over

The 81 failing inputs (50 ``cross_chunk``, 31 ``row_data``) each pass four or five hold
buffers and the port buffer, about 230 ps at the slow corner, which leaves nothing of
the 190 ps that the input budget gives. The same endpoints hold with 42 to 76 ps to
spare at the fast corner, so the buffers are surplus. With both corners in one session,
the flow's hold repair started from -68.7 ps on ``row_addr_q[2]``, an input that
sign-off, timing each corner alone, finds 32 ps over its hold margin. The port
registers also sit on the ungated tree, which at the slow corner arrives about 30 ps
ahead of the mean that the gated branches set. The flow's +0.8 ps at global route was
therefore about 74 ps optimistic.

Fix
---

Two ECO rounds on the routed slice, each timed at the slow corner alone with sign-off's
parasitics, brought the inputs back:

1. ``flow/fec_slice/eco_input_hold.tcl`` removes the hold buffers that each failing
   input path does not need for setup (about 35 ps each, keeping at least two on every
   path) and reroutes the nets that they joined. It removed 116 buffers on 79 paths;
   detailed routing went from 516 to 0 violations in four iterations, 8 minutes.
2. ``flow/fec_slice/eco_slvt.tcl`` swaps the LVT cells on the paths still failing for
   their SLVT twins, which have the same footprint, so no wire moves. It swapped 24.

Each result was written back as ``6_1_fill.odb`` and taken through the flow's final
report, the GDS and the abstract again.

::

    eco: row_data_q[26]$_DFF_P_/D -73.3 ps, 5 hold buffers, 3 removed
    [INFO FLW-0921] Removed 116 hold buffers, rerouting 79 nets
    [INFO DRT-0199]   Number of violations = 0.
    fail setup/func/SS: -0.008744 ns (at least 0), row_data[2] to row_data_q[2]$_DFF_P_/D; 6 of 4823 endpoints miss, by 0.02286 ns in all
    [INFO FLW-0922] 24 cells swapped

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_route_46
     - after both ECO rounds
   * - Setup slack, func, SS
     - -73.3 ps (84 endpoints, -2,006.8 ps)
     - +1.4 ps
   * - Hold slack, func, FF
     - +1.5 ps
     - +1.0 ps
   * - Clock skew / port skew
     - 58.3 ps / 28.8 ps
     - 57.9 ps / 28.3 ps
   * - Clock slew at TT
     - 89.8 ps (4 pins over 60)
     - 89.8 ps (4 pins over 60)
   * - Signal pins over the 320 ps slew limit
     - 34
     - 32
   * - Mean clock arrival SS / TT / FF
     - 299.5 / 221.7 / 178.4 ps
     - 299.2 / 221.5 / 178.2 ps
   * - Global-route overflow / router violations
     - 0 / 0
     - 0 / 0
   * - Cells / cell area / utilization
     - 15,390 / 2,378.4 um2 / 78.3%
     - 15,274 / 2,369.9 um2 / 78.2%
   * - SLVT
     - 87 of 15,378 cells (0.6%)
     - 111 of 15,262 cells (0.7%)
   * - Power / IR drop
     - 40.47 mW / 0.83%
     - 40.37 mW / 0.86%

The slack group now passes. The power includes 26.7 mW for the four SRAMs, which is
what their Liberty gives for the workload.
