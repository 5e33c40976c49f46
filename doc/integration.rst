Dunlin-FEC integration notes
============================

Dunlin-FEC reaches your chip as one hard macro, ``dunlin_fec``, with four encoder slices
(``fec_slice``) and the sequencer (``fec_seq``) hardened inside it. You place it as one
block, clock it from one pin, feed it from its M7 supply pins and read its timing from
the hand-off views described below. The top is 357.696 x 233.280 um (83,443.3 um2) in
runs top_route_16b, top_route_17c and top_rel3; the earlier run top_route_9d was 366.336 x
235.440 um.
What the ports carry is described in *Dunlin-FEC interface*, and the behaviour behind them
in *Dunlin-FEC specification*.

The block comes in two revisions. The base revision is the block as ``make`` builds it. The
late revision is an ECO of the finished base that moves the coded bus to the east edge
and changes two budgets (Revisions, below).

The base to integrate is the top of the third clean build of ``make signoff`` (run
top_rel3, sign-off run so_top_rel3: SIGNOFF OPEN on the ``tool:`` IR row alone, setup
+30.6 ps at SS, hold +4.0 ps at FF, registers at ports within 31.5 ps of the mean clock
arrival; flat timing of the whole hierarchy passes with hold +4.0 ps at the top at FF).
Its hand-off views were written by ``make handoff-dunlin_fec`` (run handoff_rel3): mean
clock insertion from ``clk`` 563.0, 421.5 and 339.4 ps at SS, TT and FF. The late
revision of record is the one built on it in the same build (run top_late_rel3): flat
timing passes on it at SS and FF in both modes, but its sign-off fails on the slew of one
net (Open items, below). Other figures of the top level in these notes
come from run top_route_16b, on the same outline and pins (sign-off run so16b), and
from its late revision, run top_late_16c (sign-off run so_late16c), where no other run is
named; they describe an earlier database. Take the figures of the run that you
integrate from its own views and sign-off report.

Pins and budgets
----------------

Every port is synchronous to ``clk`` and sampled on its rising edge. Positions are the
span of a group along its edge in run top_route_16b and its late revision, run
top_late_16c (``scripts/pin_spans.py`` on their DEF), in um from the west end of the
north and south edges and from the south end of the west and east edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Base: edge, layer, span
     - Late: edge, layer
     - Base budget
     - Late budget
   * - ``clk``
     - north, M5, 178.9
     - as base
     - ``core_clk`` 941 ps, ``scan_clk`` 10 ns
     - as base
   * - ``rst_n``
     - north, M5, 180.3
     - as base
     - input 400 ps
     - input 400 ps
   * - ``client_data``, ``client_valid``, ``client_sof``, ``client_cfg``
     - north, M5, 5.4 to 333.6 (lane of slice s above slice s)
     - as base
     - input 400 ps
     - input 470 ps
   * - ``client_ready``
     - north, M5, 177.4
     - as base
     - output 400 ps
     - output 400 ps
   * - ``coded_data``, ``coded_valid``, ``coded_sof``, ``coded_mode``
     - south, M5, 274.9 to 356.6
     - east, M4, 1.2 to 82.9
     - output 380 ps
     - output 470 ps
   * - ``pass_in``
     - south, M7, 5.3 to 131.5
     - as base
     - input 470 ps
     - input 470 ps
   * - ``pass_out``
     - north, M7, 5.3 to 131.5
     - as base
     - output 470 ps
     - output 470 ps
   * - ``status_*``
     - west, M4, 212.9 to 231.8
     - as base
     - output 400 ps
     - output 400 ps
   * - ``scan_en``
     - west, M4, 212.1
     - as base
     - static
     - static
   * - ``scan_in``, ``scan_out``
     - west, M4, 197.7 to 211.2
     - as base
     - 400 ps in func, 2 ns in shift
     - as base

Every budget counts from the mean clock arrival at the block's own registers, not from
the edge at the ``clk`` pin (Clock, below). An input budget is the latest arrival at the
pin after that edge, and an output budget the time that your side needs after the pin.
Every minimum delay is 0 ps, so an input must hold until the mean arrival and an output
is held at least until then. The budgets hold for a ``BUFx4_ASAP7_75t_L`` driving each
input and a 5 fF load on each output, which is how the block is signed off.

Clock
-----

``clk`` is the only clock pin. In the functional mode it carries ``core_clk`` at 941 ps
(1.0625 GHz) with ``scan_en`` low, and in the shift mode ``scan_clk`` at 10 ns with
``scan_en`` high. The two never run together. The block is timed with 28 ps of setup and
8 ps of hold uncertainty and a derate of 5% each way on cells and wires.

The block's insertion delay is the mean clock arrival at its registers. Because the
budgets count from that arrival, your tree must deliver ``clk`` to the block's pin this
much earlier than to your own registers at the interface.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the block's registers (ps)
     - SS
     - TT
     - FF
   * - At sign-off, with a BUFx4 on ``clk`` (``clock_arrival_core_clk_func_*_ns``)
     - 532.7
     - 398.8
     - 321.2
   * - From the ``clk`` pin, as in the hand-off views (``dunlin_fec_*.insertion``)
     - 525.5
     - 393.6
     - 317.5
   * - Late revision, from the ``clk`` pin (hand-off views)
     - 525.8
     - 393.8
     - 317.7

The first row comes from run top_route_16b's sign-off report (run so16b), the second
and third from the hand-off views of run top_route_16b and its late revision, run
top_late_16c (``make handoff-dunlin_fec [REVISION=late]``, runs handoff_16b and
handoff_16c). The registers at the block's ports are within the specification's 47.1 ps
of the mean at SS, TT and FF: within 27.9, 28.8 and 38.2 ps (run so16b). On the earlier
outline (run top_route_9d) the figures were 496.0, 377.3 and 308.5 ps at sign-off.

Reset
-----

``rst_n`` is synchronous and active low, and must come from your reset synchronizer. It
is timed like a data input (400 ps). Hold it low for at least two cycles of ``core_clk``.
The block registers it in stages, so that every level leaves reset on the same edge
(*Dunlin-FEC specification*, Reset). ``client_ready`` falls in the second cycle after
``rst_n`` is first sampled low and rises again in the fourth cycle after ``rst_n`` is first
sampled high, so no transfer is accepted while the logic behind the client port is in
reset. ``coded_valid`` rises with slot 0 of the first frame in the 26th cycle after
``rst_n`` is first sampled high.
The pass-through has no reset. No flip-flop in the block has an asynchronous reset.

Pass-through
------------

``pass_in`` (520 bits) reaches ``pass_out`` through exactly two registers, with no reset
and no enable. The first stage stands at the south edge under ``pass_in``, the second at
the north edge under ``pass_out``, which is straight across from it. Both buses are on
M7 above slices S0 and S1. Their budgets of 470 ps are the largest of the block, because
each stage stands right at its pins.

Scan
----

The block has eight scan chains. Chain c runs from ``scan_in[c]`` through chain c of S0,
S1, SEQ, S2 and S3, in that order, and then through the top's own flip-flops to
``scan_out[c]`` (*Dunlin-FEC floorplan and clocking*, Scan). To shift, hold ``scan_en``
high and clock ``clk`` at 10 ns or slower. ``scan_en`` is also the test enable of every
clock gate, and it must stay static in each mode. The lengths below come from the scan
shift simulation of run top_route_16b's netlists (``scripts/scan_shift.sh``), which shifted
2,674 bits through every chain intact; they are the same as on the earlier outline (run
top_route_9d). An inverting chain shows the complement of the bits at ``scan_in``.

=====  =====  =========
Chain  Flops  Inverting
=====  =====  =========
0      2,540  no
1      2,541  yes
2      2,540  no
3      2,545  yes
4      2,541  yes
5      2,540  no
6      2,541  yes
7      2,546  no
=====  =====  =========

Each chain holds 266 or 267 flip-flops of each slice, 359 or 360 of the sequencer and
1,117 or 1,118 of the top (run top_route_16b). The chains are cut after placement, so their lengths and
inversions change with every top run.

Power and routing
-----------------

The block's supply pins are ``VDD`` and ``VSS``, its M7 straps (0.544 um wide at a pitch
of 8.64 um). Connect them from M8. Each level routes on its own layers, and the abstract
of the block obstructs M1 to M7 over its whole outline, so your wires may cross the
block on M8 and M9 only.

==========  ===============  ============  =============================================
Level       Signal routing   Supply pins   Layers over it
==========  ===============  ============  =============================================
fec_slice   M2 to M5         M5 straps     the top's M6 and M7
fec_seq     M2 to M6         M6 straps     the top's M7
dunlin_fec  M2 to M7         M7 straps     your M8 and M9
==========  ===============  ============  =============================================

The specification gives the block 3% of each rail as static IR drop, 2% inside a
partition and 1% in the top's grid. The block is analysed with every M7 supply pin held
at the rail, as a bump grid over every strap would hold it, so the drop in your grid up
to those pins is yours to budget on top of the block's share. In run top_route_16b the
worst partition (the slice, 0.76% on VDD and 0.67% on VSS, run slice_rebuild) and the
top's grid (0.709% on VDD and 0.667% on VSS) add up to 1.47% on VDD and 1.34% on VSS.
The top's figure is an estimate of the project's own check, which spreads each
partition's power along its supply pins. Sign-off's own figure for the top is 4.16% on
VDD and 4.18% on VSS (Open items).

Hand-off views
--------------

``make handoff-dunlin_fec`` writes the block's views from its finished database under
``build/handoff/base/dunlin_fec``, and ``make handoff-dunlin_fec REVISION=late`` those of
the late revision under ``build/handoff/late/dunlin_fec``. The same targets exist for
``fec_slice`` and ``fec_seq``. ``HANDOFF_DIR`` moves the output, ``HANDOFF_JOBS`` runs
that many sessions at once and ``NUM_CORES`` gives each its threads. The rule builds
nothing. It stops with a list of what is missing if the level's database or a view it
needs is not there, and it reads the constraints of each mode from the level's sign-off
configuration (``signoff/LEVEL.toml``, or ``signoff/LEVEL_late.toml`` for the late
revision).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the layout, with the partitions' layouts merged in at the top
   * - ``NAME.lef``
     - the abstract: outline, pins and obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - one timing model a corner, each written in an openroad session of its own and
       without port drivers, so that no corner borrows another's clock-to-output and no
       arc holds the driver of ``clk``
   * - ``NAME_SS.insertion`` and so on
     - the mean clock arrival at the level's registers from its ``clk`` pin (ps)
   * - ``NAME.v``
     - the netlist
   * - ``NAME.spef``
     - the parasitics. ASAP7 has one RC extraction set, so there is one SPEF, which
       serves all three corners
   * - ``NAME_func_SS.sdc`` and so on
     - the constraints of each mode (``func``, ``shift``) at each corner, as sign-off
       reads them. The port budgets refer to the register nearest the mean clock arrival,
       which differs by corner
   * - ``manifest.txt``
     - every view with its size in bytes and its md5 sum

The GDS holds the SRAM macro (``fakeram_256x128``, four in each slice) as an empty cell,
because the kit gives it as a LEF abstract and a typical timing model only. You must
merge the SRAM's own layout when you stream out the chip.

The partitions' timing views hold their SRAMs through the kit's typical SRAM model, which
is derated 10% each way at every corner. Every slice figure at SS or FF, and every figure
of the top that passes through a slice, is therefore an estimate.

To rebuild a revision from a clean checkout, build each level first. For the base, run
``make abstract-fec_slice`` and ``make abstract-fec_seq``, then ``make final-dunlin_fec``.
For the late revision, run ``make eco-late-fec_slice``, ``make eco-late-fec_seq`` and
then ``make eco-late-dunlin_fec`` on the finished base. Then run the hand-off of each
level.

Revisions
---------

The late revision starts from the finished base of every level and changes only the
top's two buses.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Late
   * - ``coded_*`` pins
     - south edge, M5, from S3's west edge to the east end
     - east edge, M4, from 1.2 to 84.6 um, each pin as high above the south edge as it
       stood west of the east edge
   * - ``coded_*`` output budget
     - 380 ps
     - 470 ps
   * - ``client_*`` input budget
     - 400 ps
     - 470 ps (``client_ready`` stays at 400 ps)
   * - Top level
     - as built
     - the coded nets routed again, and only the cells between the client and coded
       ports and their registers resized or buffered; then the driver of each signal net
       over 288 ps of slew at SS upsized, and a net that a register or a partition drives
       and that stays over 304 ps given a repeater at its driver, in two passes, the
       second on the extraction after the first's route (the repeaters from commit
       1945048 on and the second pass from commit b5a9ff8 on, after run top_late_rel3
       was built); clock tree, registers,
       outline and the other pins unchanged; at most 10% of the top's cells touched
   * - Partitions
     - as built
     - the base databases, reported and streamed again; their timing views, abstracts,
       netlists and parasitics are the same as the base's (run handoff_trial)
   * - Shift mode constraints
     - as signed off
     - unchanged

The late top is built on run top_route_16b's database (run top_late_16c). No cell was
added or removed and no register changed; 18 cells were resized, three of them coded
output buffers that legalization moved by less than 1 um (0.04% of the top's cells), and
every clock net, its cells and its wiring are as in the base (``make
eco-late-report-dunlin_fec``). The arrival of a single register's clock moves by at most
4.1, 3.0 and 2.3 ps at SS, TT and FF, through the coupling of the rerouted coded nets,
and the insertion delays from the ``clk`` pin are 525.8, 393.8 and 317.7 ps, 0.2 to 0.3
ps over the base's (runs handoff_16b and handoff_16c). With the late budgets the client
inputs keep +27.8 ps and the coded outputs +147.8 ps of setup at SS on its own extracted
wiring (the revision's own look), and its sign-off (run so_late16c) passes slack, slew
and clocks. The coded output drivers reach up to 84.6 um to the east edge.

Open items
----------

- The block is not signed off. The base of run top_rel3 ends SIGNOFF OPEN (run
  so_top_rel3) on one item: sign-off's IR figure for the top is 4.10% (VDD) and 4.12%
  (VSS), against 0.789% and 0.725% by the project's own check, which spreads each
  partition's power along its pins. Sign-off, which times the partitions by their views,
  passes setup and hold at every corner (+30.6 ps, +4.0 ps) and slew everywhere. Flat
  timing, which times the partitions' own netlists and parasitics, passes in both modes
  at SS and FF (worst hold at FF +4.0 ps at the top, +5.3 ps in the slices, +7.9 ps in
  the sequencer).
- The late revision of record, run top_late_rel3, fails sign-off (run so_top_late_rel3,
  SIGNOFF FAIL with 29 checks passed) on slew at SS at three pins of one net that
  register ``u_output.payload_delay[1681]`` drives: 330.3 ps at ``_24820_/A`` and
  322.4 ps at ``u_output.payload_delay[8]/SI`` and at the register's QN, against 320 ps.
  Setup (+21.0 ps at SS), hold (+3.95 ps), the frozen items, clocks, DRC, LVS and
  routing pass, and IR is open on its ``tool:`` row. Flat timing passes on it at SS and
  FF in both modes (run flat_late_rel3): worst hold at FF +4.0 ps at the top
  (``u_output.check[315]/SI``), +5.3 ps in the slices and +7.9 ps in the sequencer;
  worst setup at SS +36.9 ps flat at ``u_fifo.client_ready``. Its scan shift and its
  report of changed cells and clock nets have no result, and no hand-off views were
  written for it. The revision's flow now puts a repeater at the driver of such a net
  (Revisions, above); no late revision built with it has finished. The earlier late revisions are not to be integrated: run top_late_16c
  is built on a base whose flat timing misses hold at FF by 1.8 ps at
  ``u_output.check[261]``, and run top_late_17c fails sign-off's slew check at SS on two
  pins (328.7 and 322.7 ps against 320, run so_late17c).
