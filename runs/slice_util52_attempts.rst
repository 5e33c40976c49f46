Slice: three attempts at 52%
============================

The specification asks for 52% starting utilization in every partition. The slice is
built at 45.8%, and run slice_util52 did not route at 52%. That run kept the aspect of
3.17, so its core lost 4.9 um of height as well as 1.5 um of width, and it could not show
which of the two was the limit. The top's die limit now allows the slice a core of
53.838 x 180.360 um (997 sites by 668 rows), which is 52.1% on the present netlist:

    2,130.5 / (53.838 x 180.360 - 5,617.9) = 2,130.5 / 4,092.3 = 52.1%

All three runs below use that core, with the height of the signed-off slice, so the
north band stays 11.04 um high and only the logic column between the SRAM stacks gets
narrower (23.46 to 20.38 um between the macros, 16.38 um of it with rows). Each run went
from synthesis towards ORFS target ``5_1_grt`` on 4 threads, with
``LEVEL_CORE_SIZE="53.838 180.360"`` on make's command line, on the flow of commit
d243968 with the uncommitted clock-tree script changes that the working tree then held.
Runs slice52_flip and slice52_halo1 ran from a copy of that tree, so that later edits by
others did not reach them. The flow prints ``at 46%`` in FLW-0902 because it quotes
``LEVEL_UTILIZATION``, which the fixed core overrides.

Each attempt was judged on the global router's first pass (``grt_first.tcl``: one
pass, no extra iterations, same layers and adjustments as the flow) and on the flow's
own ``5_1_grt`` step. The pictures come from ``grt_map.py`` on the first pass. The left
half shows the horizontal layers (M2 and M4), the right half the vertical ones (M3 and
M5), from white through yellow to red at capacity and purple above it. Grey marks the
SRAMs on the horizontal layers. Over the SRAMs the vertical half shows M5, which the
global router holds as full (see below).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First pass overflow (M2 / M3 / M4 / M5)
     - Flow's global route
     - Setup / hold after CTS (ps)
   * - slice52_narrow
     - core 53.838 x 180.360 um, nothing else
     - 1,080 (212 / 524 / 153 / 191)
     - not converged, stopped in its third round
     - -32.9 / +9.4
   * - slice52_flip
     - as slice52_narrow, south banks flipped (``SLICE_FLIP_SOUTH_BANKS=1``)
     - 554 (2 / 457 / 3 / 92)
     - no overflow after 11 extra iterations, then GRT-0232 in the repair
     - -8.1 / +7.0
   * - slice52_halo1
     - as slice52_flip, rows cut 1 um beside the SRAMs (``MACRO_ROWS_HALO_X=1``)
     - 3,324 (858 / 1,435 / 747 / 284)
     - not converged, stopped in its first round
     - -70.1 / +7.5

Attempt 1: the column alone narrower (slice52_narrow)
-----------------------------------------------------

The flow's own lines::

    [INFO FLW-0902] Scan cell area 2130.5 um2, macros 5617.9 um2, core 53.838 x 180.360 um at 46%
    M2         Horizontal     155177        111691          28.02%
    M3         Vertical       210467        196315          6.72%
    M4         Horizontal     155296        143024          7.90%
    M5         Vertical       154012        139863          9.19%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

The flow's congestion reports gave 519, 714, 436, 355 and 322 overflows after 10 to 50
extra iterations of the first round, and 478 after 10 iterations of the third, so the
run was stopped after 11 minutes in the global-route step. A session that repeated the step
with ``-allow_congestion`` went the same way (495 to 317 in its second round) and was
stopped as well, so the flow never printed its final table. The first pass prints it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              111691         43530           38.97%             2 /  0 / 212
    M3              196315        138042           70.32%             0 /  3 / 524
    M4              143024         33921           23.72%             1 /  0 / 153
    M5              139863         86889           62.12%             0 /  2 / 191
    Total           590893        302382           51.17%             3 /  5 / 1080

.. figure:: ../doc/images/slice_util52_narrow.png
   :width: 300px

   First global-route pass of run slice52_narrow.

The column runs out of vertical room. M4 is at 24% and M2 at 39%, while the vertical
overflow sits in the column's middle, around the seam between the stacks. The
overflows left after the extra iterations are almost all horizontal gcells over the
SRAMs at zero capacity (294 of 322 after 50 iterations): the router pushed vertical nets
of the column out sideways across a stack (for example ``net1382``, 113 um from a
placement buffer at y = 146.8 um to a ``data_term_q`` flop of lane 2 at y = 33.6 um).

The SRAMs' read pins explain much of the vertical demand. Each macro has its 128
``rd_out`` pins in the lowest 37 um of its column-side edge, so bit n of the north and
south banks is 84 um apart, and the read multiplexer ORs all four banks bit by bit. On
the clock-tree database, the 512 ``rd_out`` nets span 21,626 um in y, 17% of the
124,722 um of all nets.

Attempt 2: south banks flipped (slice52_flip)
---------------------------------------------

Banks 1 and 3 are placed upside down (R180 in the west stack, MX in the east), so their
``rd_out`` pins climb to the seam and meet those of banks 0 and 2. Bit n of a north and
a south bank are then 0.576 n + 1.4 um apart. The ``rd_out`` nets fall to 9,794 um of
span and all nets to 115,223 um. The banks' write pins move 32 um further south, next to
the check registers at the column's foot. The floorplan script places the flipped
banks on the M4 track grid with their pins mirrored in height (``macro_row``), and the
power grid's SRAM grid must list MX and R180 with R0 and MY (``-orient``) so that
those banks get their M4 to M5 vias. This run used such a copy of the power-grid script,
and all four banks got their grid.

The flow's own lines::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 11/60
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              111802         50685           45.33%             0 /  0 /  0
    M3              196315        136249           69.40%             0 /  0 /  0
    M4              142724         38399           26.90%             0 /  0 /  0
    M5              139863         74822           53.50%             0 /  0 /  0
    Total           590704        300155           50.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 202636 um
    [INFO GRT-0303] Global routing runtime = 00:00:41
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_regs

.. figure:: ../doc/images/slice_util52_flip.png
   :width: 300px

   First global-route pass of run slice52_flip.

The first pass halves its overflow, and what is left sits in the column's middle, where
the four banks' read pins, the read multiplexer and the capture registers now meet. The
flow's route then converged, the first slice route at 52% to do so. On its global
routes, before any repair, the slice has -19.4 ps of setup at SS (the ``row_data`` input registers and the
``mem_word`` outputs, as at 46%) and +138.6 ps between registers. Hold at FF is -30.7 ps
on ``gen_check[1].addr_q``, the check word's address registers that the placer puts far
from their gated branch. The signed-off slice, timed the same way on its own clock-tree
database, has -39.5 ps and +4.5 ps.

The flow's repair at global route did not finish. repair_design works on the global
routes and reroutes every net it changes, and each of these incremental routes had to
clear congestion again (GRT-0273 on ``clk_regs``, the register tree's root). After 45
minutes it had reached 13,000 of 15,935 nets, with 76 buffers on 53 nets, when one
incremental route ended with one overflow and stopped the step::

    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 1%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

    violation type: Horizontal congestion
        srcs: net:_00820_ net:_00826_ ... net:mem_word[124] net:mem_word[113] ...
        comment: capacity:14 usage:15 overflow:1
        bbox = (34.7700, 172.1400) - (35.3400, 172.7100) on Layer -

That gcell is in the north band just above the column's east edge, where the
``mem_word`` wires of lanes 2 and 3 turn east towards their pins. No ``5_1_grt.odb`` was
written, so the flow's own setup and hold after repair are not known for this run.
The figures above come from a session that repeated the flow's global route on the
same database (same demand, 300,155, and no overflow) and timed it without repair.

Attempt 3: rows closer to the SRAMs (slice52_halo1)
---------------------------------------------------

Attempt 2 left M4, the SRAM pins' layer, at 27%, and its rows 70% full at the start
(2,130.5 um2 in 3,052.8 um2 of rows), against 59% at 46%. Rows cut 1 um from the SRAMs
in place of 2 um add 354 um2 of rows (62.5% full at the start), on the idea that pin
access at the macros' edges needs less than 2 um. The SRAM grid's halo was cut to 1 um
with it, so that the new rows keep their rails, and the check pins on the south edge
spread 1 um further on each side.

.. figure:: ../doc/images/slice_util52_halo1.png
   :width: 300px

   First global-route pass of run slice52_halo1.

It was six times worse than attempt 2. The first pass overflowed 3,324 times, and the
flow's reports gave 1,978, 2,017, 2,496, 2,399 and 2,368 after 10 to 50 extra
iterations, so the run was stopped in its first round. The new overflow is on the
horizontal layers (M2 858 and M4 747, against 2 and 3) and in the gcells along both SRAM
edges, most of it above y = 150 um, in the column's top and the band over it. This
points to the cells in the new rows taking the tracks that the 267 signal pins of each
bank need to reach the column. Its hold repair after CTS also inserted 2,816 buffers
against 1,790. The 2 um cut is needed for pin access, so the column's rows cannot grow
that way.

M5 over the SRAMs
-----------------

The SRAM abstract blocks M1 to M4 only, but with M5 as the top routing layer the global
router gives no M5 capacity over the macros. M5 starts with 154,012 resources in each of
these runs, and the routed slice_rebuild has no M5 wire over an SRAM. On the clock-tree
database of slice_rebuild with M6 allowed as well, M5 grew from 172,824 to 266,929, so
the router opens M5 over the macros only when a layer above it is routable. The view in
*Slice: routability against starting utilization* (Diagnosis) that M5 over the stacks
is free for the slice's wires does not hold in the global router. This was seen and not
pursued, since the slice leaves M6 to the top.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Overflow
     - M2 / M3 / M4 / M5 usage
     - Setup / hold at global route (ps)
   * - slice_util46
     - 56.916 x 180.360
     - 46%
     - 0
     - 36.7 / 62.8 / 15.8 / 53.6%
     - -27.5 / +9.6
   * - slice_rebuild (signed off)
     - 56.916 x 180.360
     - 45.8%
     - 0
     - 39.8 / 63.6 / 17.8 / 50.4%
     - -39.5 / +4.5 before repair, +0.1 / +9.1 after
   * - slice_util52
     - 55.404 x 175.500
     - 52%
     - not converged
     -
     -
   * - slice52_narrow
     - 53.838 x 180.360
     - 52.1%
     - not converged (478 after 10 iterations of the third round)
     - first pass 39.0 / 70.3 / 23.7 / 62.1%
     -
   * - slice52_flip
     - 53.838 x 180.360
     - 52.1%
     - 0
     - 45.3 / 69.4 / 26.9 / 53.5%
     - -19.4 / -30.7 before repair; the repair stopped on GRT-0232
   * - slice52_halo1
     - 53.838 x 180.360
     - 52.1%
     - not converged (2,368 after 50 iterations)
     - first pass 45.4 / 69.1 / 24.5 / 59.8%
     -

The figures for slice_util46 are from *Slice: routability against starting
utilization*. Those before repair come from a session on the run's clock-tree database
(``global_route`` with the flow's settings, then ``estimate_parasitics
-global_routing``), setup at SS and hold at FF.

None of the three attempts completes the flow's global-route step at 52%. The best is
slice52_flip: the global route converges with no overflow, and the setup before repair
(-19.4 ps) is within 5% of the period and 20 ps better than the signed-off slice at the
same point. The step then fails in its repair, on one overflow in the north band at the
column's top, so the slice does not yet build at 52%. The column's width is the limit at
this height: narrowing it alone fails, and only cutting the vertical demand (the read
buses) brings the route back. What remains is the north band's horizontal room above
the column, where the ``mem_word`` wires leave it, and the repair's buffers.

A rebuild on slice52_flip needs, on make's command line::

    LEVEL_CORE_SIZE="53.838 180.360" SLICE_FLIP_SOUTH_BANKS=1

and in the slice's power grid the SRAM grid for all four orientations
(``define_pdn_grid -name sram ... -orient {R0 MY MX R180}``), which this run had from a
copy of the power-grid script with that list. The slice's outline becomes 55.998 x
182.520 um, and the pins on both edges move with it, so the top needs the new abstract.

Not checked: the flow's repair at global route to its end, detailed routing, the ECO
stage, sign-off and the abstract of any of these runs, and a fourth attempt on the north
band's room above the column. The clock-tree stage of all three runs ran with the
working tree's uncommitted clock-tree script changes, not with a committed flow.
Detailed routing at 46% needed 12 to 49 iterations with M3 at 63% in global routing,
and slice52_flip has M3 at 69%.
