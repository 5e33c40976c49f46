Slice: rebuilt with the ECO stage
=================================

The routed slice of run slice_eco_46 came from two ECO rounds run by hand on a placement
made before the stitch script removed the RTL's ``scan_out`` ties, so ``make
final-fec_slice`` alone gave -73 ps and a netlist that still had the ties. It also
missed the slew limit on 32 signal pins and 4 clock pins, and held only +1.0 ps of hold.
The ECO rounds are now a flow stage (``make eco-fec_slice``, run by ``make
final-fec_slice``), and the slice was rebuilt from its floorplan on 6 threads (run
slice_rebuild), then taken through every sign-off check.

Cause
-----

The 4 clock pins over 60 ps at TT were the address registers of check word 1, which the
placer put about 50 um north of the rest of their gated branch. The tree builder's
H-tree hung them on leaves up to 93 um away::

    93.3 gen_check\[1\].addr_q\[4\]$_DFF_P_ clknet_4_3__leaf_gen_check\[1\].u_gate.gated_clk
    69.6 gen_check\[1\].addr_q\[0\]$_DFF_P_ clknet_4_6__leaf_gen_check\[1\].u_gate.gated_clk

Most of the 32 signal pins over 320 ps at the slow corner were XNOR inputs in the
column's middle, driven by ``cross_q`` and ``row_data_q`` port registers (SDFHx1) about
75 um to the north. repair_design judged those nets on estimated wires and left them.

Fix
---

* ``flow/common/post_cts.tcl`` gives every flop more than ``CLOCK_SINK_REACH_UM`` (30 um,
  set by the slice alone) from its leaf buffer a BUFx8 of its own, at the middle of those
  flops and fed from the net above their leaf.
* The slice repairs slew to 75% of the limit (``SLEW_MARGIN = 25``).
* ``LEVEL_CORE_SIZE`` holds the core at 56.916 x 180.360 um. The present netlist
  (2,130.5 um2 of scan cells) would have taken one row off it, and the top's die is built
  around the slice's outline.
* ``level-eco`` extracts the routed slice with the platform's rules and via resistances
  and runs one corner a session: surplus input hold buffers and slew at SS, hold to
  6 ps at FF, routing of the changed nets and of those at the router's last violations,
  extraction again, SLVT swaps at SS and a last look at FF. The result becomes
  ``6_1_fill.odb``.

On the database of run slice_route_46 (run slice_eco_stage) the stage removed 116 hold
buffers, added 17 for hold, routed from 967 to 0 violations in seven iterations and
swapped 31 cells, for +0.3 ps of setup at SS and +5.9 ps of hold at FF in its own
timing. Its extracted start read -73.3 ps, as sign-off did.

Result
------

The rebuild ran without a hand step. At global route it had no overflow, +0.1 ps of
setup and +9.1 ps of hold after the flow's repair. Detailed routing ended after 49
iterations with one violation (``capture_q[95]`` against ``u_bank2`` on M2), which the ECO
stage rerouted::

    [INFO FLW-0916] 16 clock sinks over 30 um from their leaf buffer rehung
    [INFO RSZ-0032] Inserted 2134 hold buffers.
    [INFO FLW-0924] routed: worst setup -90.7 ps, worst hold 22.1 ps at SS
    [INFO FLW-0921] Removed 114 hold buffers
    [INFO FLW-0924] after the input round: worst setup 82.8 ps, worst hold -0.4 ps at FF
    [INFO RSZ-0032] Inserted 36 hold buffers.
    [INFO FLW-0925] 1 nets at the router's last violations: {capture_q\[95\]}
    [INFO FLW-0922] 20 cells swapped, worst setup slack 0.1 ps
    [INFO FLW-0924] after the ECO rounds: worst setup 91.9 ps, worst hold 5.9 ps at FF

``signoff run signoff/fec_slice.toml`` then passed every check but two. The pending
row for slew now had nothing under it, and ``structure`` found ``check_chunk[0]``,
``[32]``, ``[64]`` and ``[96]`` tied low. Bit 0 of every check chunk is a fixed zero in
each mode, so synthesis removes its register. They are allowed as constant outputs in
``signoff/fec_slice.toml``, and the slew and tie rows are gone from
``signoff/pending``. The second run passed::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_eco_46
     - slice_rebuild
   * - Setup slack, func, SS
     - +1.4 ps
     - +0.05 ps
   * - Hold slack, func, FF
     - +1.0 ps
     - +5.9 ps
   * - Clock slew at TT
     - 89.8 ps (4 pins over 60)
     - 32.6 ps
   * - Signal pins over the 320 ps slew limit
     - 32
     - 0
   * - ``scan_out`` ties
     - 8
     - 0
   * - Clock skew / port skew
     - 57.9 ps / 28.3 ps
     - 57.5 ps / 27.7 ps
   * - Mean clock arrival SS / TT / FF (sign-off)
     - 299.2 / 221.5 / 178.2 ps
     - 304.2 / 225.9 / 182.0 ps
   * - Router violations / DRC / LVS
     - 0 / not run / not run
     - 0 / 0 / pass
   * - Cells / cell area / utilization
     - 15,274 / 2,369.9 um2 / 78.2%
     - 15,430 / 2,387.7 um2 / 78.4%
   * - SLVT
     - 111 of 15,262 cells (0.7%)
     - 115 of 15,430 cells (0.7%)
   * - Power / IR drop
     - 40.37 mW / 0.86%
     - 40.46 mW / 0.76%

The setup slack at SS is positive by only 0.05 ps, because the SLVT round stops as soon
as nothing fails. Flat timing at the top has not been run with this abstract.
