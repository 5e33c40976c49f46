Dunlin-FEC floorplan and clocking
=================================

Dunlin-FEC is built as four copies of the encoder slice (``fec_slice``) and one sequencer
(``fec_seq``), each hardened on its own, under the top level ``dunlin_fec``. Each
partition is sized from its own synthesis, so that every region starts at the same
utilization, and the top is sized by its partitions. This guide gives the resulting
sizes, macros, pins, grid, clock and scan of each level, with the run that decided each
setting. How the runs got there is in ``runs/runs.csv`` and the run records, in
particular *Slice: floorplan history* and *Top level: floorplan history*. ``make
check-floorplan-LEVEL`` checks a placed level against the floorplan rules
(``scripts/check_floorplan.tcl``, *Dunlin-FEC verification*, Floorplan rules).

Running the flow
----------------

Every level runs through OpenROAD-flow-scripts with the project's own scripts in
``flow/common`` and ``flow/LEVEL``. You start a stage from the repository's root with
``make STAGE-LEVEL`` (``synth``, ``floorplan``, ``gpl``, ``place``, ``cts``, ``route``,
``final`` or ``abstract``) on ``NUM_CORES`` threads (8 unless you set it), and each stage
writes its database under ``build/LEVEL/results/asap7/LEVEL/base``. ``make
report-LEVEL`` reports slack, cell count, SLVT share and the worst paths, ``make
image-LEVEL`` draws the placement under ``doc/images``, and ``make help`` lists the rest.

Cell counts
-----------

The specification's cell target is about 121,000 standard cells as placed over the whole
hierarchy. The plan split it before synthesis as 23,000 a slice, 19,000 for the
sequencer and 10,000 for the top. Each level was then sized from its own synthesis,
which gives about 15,400 a slice, 19,300 for the sequencer and 39,100 for the top's own
cells, the counts as placed rounded.

==================  ===========  ===========  =========  ===============
Level               First split  Synthesized  As placed  Run
==================  ===========  ===========  =========  ===============
Slice (each of 4)   23,000       12,414       15,426     slice_rebuild
Sequencer           19,000       16,788       19,321     seq_pins_slew10
Top, own cells      10,000       22,998       39,059     top_route_7
Total               121,000                   120,084
==================  ===========  ===========  =========  ===============

The slice came in under its first split, because its remainder matrices map into compact
XOR trees. The top came in above it, mostly for its 8,900 port, FIFO and delay-line
flip-flops, the inverters that the QN-only flip-flops need, and the hold buffers after
its tree (7,054) and in its ECO round (589, run top_route_7).
``scripts/count_cells.tcl`` counts the CORE cells of each level's signed-off layout and
holds the total within 25% of 121,000.

The ``cells`` setting in each level's limits file is read by sign-off's size check, not
by this count. The size check counts the synthesized netlist with buffers and ties aside
and allows 1.5 times the setting. The top's setting of 20,000 allows 30,000, and 21,048
of its 22,998 synthesized cells are counted. The slice counts 11,732 against 69,000
(setting 46,000) and the sequencer 15,104 against 57,000 (setting 38,000), in the same
runs.

Encoder slice
-------------

Size
~~~~

The slice is synthesized flat with ABC's delay script on LVT cells (run slice_map_lvt)
and holds four SRAM macros of 5,617.9 um2 in all. The starting utilization is the scan
netlist's cell area over the core area less the macros' area. The specification asks for
52%, but the slice is sized at 46%, because its global route does not converge at 52%
(runs slice_util40, slice_util46 and slice_util52). The SRAM pins and the 128-bit buses
in the column between the stacks set its routing demand, not its cell area. The miss is
listed in ``signoff/pending``. With the 2,130.8 um2 of scan cells of its first synthesis
(run slice_map_lvt), the core is

    2,130.8 / 0.46 + 5,617.9 = 10,250.1 um2,

shaped at the plan's aspect of 190 / 60 = 3.17 and rounded up to whole sites and rows:
56.916 x 180.360 um. A margin of 1.08 um (four rows) on every side holds the pins outside
the power grid, which gives a die of 59.076 x 182.520 um, close to the plan's 60 x 190 um.
The top's die is built around this outline, so the flow holds the core at that size
(``LEVEL_CORE_SIZE``) rather than sizing it afresh. The present netlist has 2,130.5 um2
of scan cells, so its starting utilization is 45.8% (run slice_rebuild).

SRAM stacks
~~~~~~~~~~~

The four 256 x 128 SRAMs (16.72 x 84 um each) stand in two stacks of two on the core's
south edge, along its west and east edges, with every bank's pins facing the logic
column between the stacks.

========  ===============================  ===========
Bank      Lower-left corner (um)           Orientation
========  ===============================  ===========
u_bank0   1.080, 86.400 (north-west)       MY
u_bank1   1.080, 2.160 (south-west)        MY
u_bank2   41.256, 86.400 (north-east)      R0
u_bank3   41.256, 2.160 (south-east)       R0
========  ===============================  ===========

The macros lie on a grid of 2.16 um in y, which puts their edges on rows and their M4
pins on tracks. The height above the stacks is the north band (11.0 um). Rows are cut
2 um beside every macro and 8 um above the stacks (``MACRO_ROWS_HALO_Y``), so that the
band over the stacks carries only wires and the port logic stays at the column's top
(run slice_halo_8). The check registers sit at the foot of the column, above their pins.

Pins, grid and scan
~~~~~~~~~~~~~~~~~~~

All signal pins are on M5, 0.024 x 0.192 um, spread evenly along their edge on M5 tracks.
The north edge holds, from west to east, lanes 0 and 1 (``row_data``, ``cross_chunk`` and
``mem_word`` of each lane, in bit order), the control pins (``clk``, ``rst_n``, the scan
pins, ``row_*`` and ``mem_rd_*``) and lanes 2 and 3, so that each sub-encoder sits below
its own quarter. ``check_chunk[0]`` to ``check_chunk[127]`` are on the south edge below
the column. Note that in the mirrored copies S2 and S3 the lanes run from east to west.

The slice has M1 and M2 rails on every row (0.018 um wide, 0.54 um pitch) and M5 VDD
and VSS straps (0.12 um wide, 0.072 um apart, 5.4 um pitch), which are also its supply
pins. The straps run over the SRAMs and join their M4 supply pins with V4 vias, except
where a strap crosses only the end of a pin (PDN-0110). Sign-off reads a static IR drop
of 0.76% (run slice_rebuild).

Every flop becomes the scan flop of the same drive (DFFHQNx1 to SDFHx1), with SE on
``scan_en``. After global placement the flops are cut into eight upright bands of equal
count, one for each chain. Each chain runs south through the west half of its band and
back north through the east half, so both ends lie near the scan ports on the north edge.
The chains hold 266 or 267 flops. ``scan_in`` and ``scan_out`` each get a buffer next to
their pin.

Clocks
~~~~~~

The slice has one clock pin, ``clk``, at the middle of the north edge. The flow's clock
tree step builds the tree from BUFx4, BUFx8 and BUFx12 in clusters of at most 20 sinks
and 20 um, with clock wires estimated on M4 and M5. Four changes follow the tree, and the
SDC is then read again so that the port budgets count from the tree's mean arrival.

- Each SRAM clock pin is driven by a BUFx8 of its own, fed from the register tree's root
  net (``MACRO_CLOCK_LEVELS = 4``). The SRAM inputs need 50 ps of hold, and clocked
  ahead of their write registers the SRAMs need hold buffers on 54 pins, against 1,024
  when hung on a leaf.
- Each leaf whose sinks are at least half port registers is fed one buffer higher in the
  tree (``PORT_CLOCK_LEVELS = 1``). An input holds for only 20 ps after the mean arrival,
  so every picosecond by which a port register is clocked late costs a hold buffer.
- Every flop more than 30 um from its leaf buffer (``CLOCK_SINK_REACH_UM``) is moved to
  a BUFx8 of its own, because far sinks reached 89.8 ps of clock slew at TT against
  60 ps (run slice_eco_46). The worst is 32.6 ps in run slice_rebuild.
- Hold repair may add buffers up to 40% of the instances. The slice takes 2,134 (run
  slice_rebuild), most of them on the inputs and the scan chains.

Routing and ECO rounds
~~~~~~~~~~~~~~~~~~~~~~

The slice routes on M2 to M5. The global router derates M2 by 25%, as the platform does,
and M3 to M5 by 5% only, because the column between the stacks is the only place to route
(run slice_grt_adjust). It runs 60 congestion iterations in place of 30. Slew is repaired
to 75% of the limit (``SLEW_MARGIN = 25``), because the estimated wires read short
against the extracted ones (run slice_eco_46). In run slice_rebuild the global route has
no overflow, no pin breaks the slew limit, and the ECO rounds routed again the one
violation that detailed routing left.

The flow's hold repair sees both corners in one session and puts four or five hold
buffers on many inputs that need one or two, which then miss setup at the slow corner.
``make final-fec_slice`` therefore runs the ECO rounds (``make eco-fec_slice``) after
routing, each in a session of one corner on parasitics extracted from the routed slice:

1. ``eco_input_hold.tcl`` (SS) takes off the hold buffers that each failing input path
   does not need (about 35 ps each, keeping two), and repairs slew and capacitance.
2. ``eco_hold.tcl`` (FF) repairs hold to 6 ps (``ECO_HOLD_MARGIN``) with every other
   cell locked, and routes the changed nets.
3. ``eco_slvt.tcl`` (SS) swaps the LVT cells on paths that still fail for their SLVT
   twins, which keep the footprint and the wires.
4. ``eco_check.tcl`` (FF) reports the slack of the result.

The result is written as ``6_1_fill.odb``, from which the flow makes the final report,
the GDS and the abstract. The hold margin must stay at 6 ps, because flat timing of the
hierarchy reads hold inside a block 4 to 6 ps worse than the block alone. The slice signs
off with +0.05 ps of setup at SS and +5.9 ps of hold at FF (run slice_rebuild, run record
*Slice: rebuilt with the ECO stage*). The setup margin is very thin: any change to the
slice, its constraints or its ECO rounds can use it up, and sign-off must then be run
again.

.. figure:: images/fec_slice_6_final.png
   :height: 600px

   The routed slice (run slice_rebuild).

Sequencer
---------

The sequencer is synthesized the same way as the slice (run seq_place) and has no macro.
Its core at 52% is

    2,206.8 / 0.52 = 4,243.8 um2,

shaped at the plan's aspect of 80 / 60 = 1.33 and rounded up to 56.538 x 75.330 um, with
the same 1.08 um margin around it (die 58.698 x 77.490 um).

The crossbar pins (``mem_word`` and ``cross_chunk``) are on M4, those of slices 0 and 1
on the west edge and of slices 2 and 3 on the east edge, slices 0 and 3 to the north, each
slice with ``mem_word`` above ``cross_chunk`` and bit 0 at the north end. They are spread
evenly over the whole edge, from 1.0 um above the south end to 1.0 um below the north
end, because the top's 512 crossbar nets on each side reach them on M6 and the top half
of the edge holds too few free M6 tracks (Top level, Routing). The crossbar registers
then spread over the whole height too, which cut the sequencer's own routing demand and
wire length by 12% (runs seq_signoff and seq_pins, run record *Sequencer: crossbar pins
over the whole edges*). The other pins are on M5 on the north edge: ``cfg_*``, ``clk``,
``rst_n``, the scan pins, ``mem_rd_*`` (read by all four slices) and ``slot_*``.

The grid has the slice's M1 and M2 rails and M5 straps, and adds M6 straps (0.288 um
wide, 0.096 um apart, 5.4 um pitch) that are also the supply pins. The scan chains hold
359 or 360 flops.

The clock tree is built like the slice's. Hold is repaired to 15 ps
(``HOLD_SLACK_MARGIN``) in place of the shared 10 ps, because the flow reads the fast
corner's hold 6 to 8 ps better than sign-off and the block must keep at least 4 ps for
flat timing at the top (run seq_pins). Slew is then repaired to 10% under the limit
(``SLEW_MARGIN = 10``), because two select nets of about 90 sinks reached 332 ps at the
fast corner against 320 ps (run seq_pins_hold15).

The sequencer routes without overflow and with no router violation, and keeps +29.0 ps
of setup and +7.4 ps of hold at sign-off (run seq_pins_slew10). Its abstract is written
under ``build/fec_seq/abstract`` in the same way as the slice's.

.. figure:: images/fec_seq_6_final.png
   :height: 500px

   The routed sequencer with its crossbar pins over the whole west and east edges (run
   seq_pins_slew10).

Top level
---------

Size
~~~~

The top is sized by its partitions, not by a utilization. ``flow/dunlin_fec/die.tcl``
reads each partition's outline from its abstract and lays the five partitions out in one
row, west to east S0, S1, SEQ, S2, S3, between the bands that hold the top's own logic.
A partition without an abstract is read from a port-only stub (``partition_stub.py``), on
which synthesis and the early sign-off checks run and the floorplan stops (FLW-0930).
The top's settings and figures below are those of run top_route_13.

====================  ==========  ==========================================================
Setting               Value (um)  Holds
====================  ==========  ==========================================================
``WEST_MARGIN``       5           the status and scan pins' wiring
``CHANNEL_WIDTH``     8           the partition halos and the crossbar's drop to SEQ's M4 pins
``SOUTH_BAND``        23          the pass_in strip under S0 and S1 and the coded strip under
                                  S3 and the east column, side by side, and the check
                                  chunks' path east
``NORTH_BAND``        26          client inputs, FIFO, reset, row, slot and pass_out registers
``EAST_COLUMN``       23          payload delay line, output merge, parity and coded registers
``PARTITION_HALO``    2           keep-out around every partition, with no rows
====================  ==========  ==========================================================

The north band is 26 um high in place of the plan's 20, because at 20 um its east-west
wires overflowed M4 and M6 (runs top_grt_probe_4 and top_grt_probe_5, design review
IM-4). Each partition's origin is snapped to 1.728 um in x and 2.16 um in y, whole
numbers of sites, rows and M4 to M7 tracks, so that the abstracts' pins stay on the top's
tracks. Snapping widens each channel to between 8.32 and 8.73 um, inside the plan's
12 um. The die is then

    width = 5.184 + 4 x slice width + SEQ width + 4 channels + east column, rounded up to 1.728 um
    height = south band + slice height + north band, rounded up to 2.16 um

which gives 357.696 x 233.280 um (1.533:1), 83,443.3 um2, with the slice at 59.076 x
182.520 um and the sequencer at 58.698 x 77.490 um.

The specification holds the die to at most 83,500 um2 from the RTL freeze on, the die
that its 52% starting utilization gives: the slice's 2,130.5 um2 of scan cells at 52%,
with its core height of 180.36 um held, need a core of 2,130.5 / 0.52 + 5,617.9 = 9,715
um2 (the second term is the four SRAMs), 53.86 um wide, 3.05 um narrower than now. The
slice does not route at that width (run record *Slice: three attempts at 52%*), so the
area comes from the top's bands and channels instead. The floorplan check also holds the
outline to 1.52 to 1.68:1, and at the earlier height of 235.44 um no width meets both
(83,500 um2 allows 354.65 um, 1.506:1). The height therefore drops one row step, taken
from the south band (25.92 to 23.76 um, whose cells filled 14% of it), and the width
8.6 um, from the channels (10.04 to 8.32 um) and the east column (25.6 to 23.9 um). The
south band at 17.28 um had left the coded strip no room (run top_route_8). The earlier
outline, 366.336 x 235.440 um (86,250.1 um2), is that of runs top_route_7 to
top_route_10, and the signed-off top (run top_route_9d) is built on it. On the new
outline run top_route_11 leaves 176 router violations at the coded strip's west end,
where each coded register's own QN inverter, D buffer and multiplexer gate, which the
strip kept out, gathered with the hold buffers in the band beside and above it; with the
strip started 4 um further east the crowding moved with it (run top_route_12). The strip
now holds those cells with their registers and is 12.96 um deep, which leaves the band
above it 10.8 um as on the earlier outline: the detailed route then ends with 9
violations, none at the strip (run record *Top level: the coded strip with its own
cells*, run top_route_13). The core
is inset by 1.08 um on every side, so that no grid strap reaches a pin. The partitions'
lower-left corners are:

=========  ==========  ==================  ===========
Partition  Instance    Corner (um)         Orientation
=========  ==========  ==================  ===========
S0         u_slice0    5.184, 23.760       R0
S1         u_slice1    72.576, 23.760      R0
SEQ        u_seq       139.968, 127.440    R0
S2         u_slice2    207.360, 23.760     MY
S3         u_slice3    274.752, 23.760     MY
=========  ==========  ==================  ===========

The channels and the column below SEQ have no rows, because logic there sends its nets
east-west over a partition, where only M6 is free, or over SEQ, where nothing is (runs
top_place_column and top_grt_keep_channels). The legalizer carries the cells that global
placement leaves there up to 91 um to the nearest rows (``DETAIL_PLACEMENT_ARGS``).

Regions and placement
~~~~~~~~~~~~~~~~~~~~~

Each group of registers that the specification ties to a place gets an inclusive region
next to its pins, and so does the payload delay line, which left free was placed below
SEQ and sent its inputs across SEQ on M7 (run top_grt_channels).

===========  ===================================  ============================================
Region       Registers                            Strip
===========  ===================================  ============================================
pass_in      the first pass-through stage (520)   7.56 um, south edge, under the pass_in pins
pass_out     the second pass-through stage (520)  5.4 um, north edge, under the pass_out pins
coded_out    the coded output registers (516)     12.96 um (``CODED_STRIP``), south edge, above
             with their QN inverters, D buffers   the ``coded_*`` pins from S3's west edge to
             and multiplexer gates (1,543 more)   the east edge
payload      the payload delay line (2,048)       15.12 um, east edge, from coded_out to the
                                                  north band
===========  ===================================  ============================================

The placer keeps every other cell out of a region, so each is only about five times its
registers' area. The coded strip also holds each coded register's own cells
(``CODED_STRIP_CELLS``): left outside, they gathered at the strip's west end and the
router could not finish there (runs top_route_11 and top_route_12). The pass_out strip (``PASS_OUT_STRIP``) is the shallowest, because a
deeper one pushed the FIFO and row registers of lanes 0 and 1 out of the north band (run
top_place_strip54). The top uses no placement blockage, because the placer counts one
into every region and then diverges (run top_column_blockage). Detailed placement stops
after legalization (``ENABLE_DPO = 0``), because ``improve_placement`` moves registers
out of their regions (run top_dpo). The other placement and repair settings are these:

=======================  ======  ==================================================================
Setting                  Value   Reason
=======================  ======  ==================================================================
``GPL_TIMING_DRIVEN``    0       the timing-driven mode removes the synthesis buffers and then
                                 chains the FIFO's read select (run top_place_unbuffer)
``PLACE_DENSITY``        0.45    the coded_out region does not converge at 0.60 (run
                                 top_place_density60)
``PORT_REPEATER_PITCH``  100 um  an output port has no slew limit, so a long wire to it would
                                 keep one buffer (runs top_place_head and top_place_head_source)
``HOLD_SLACK_MARGIN``    4 ps    the top has thousands of interface and scan paths that need hold
                                 buffers (run top_cts_bands)
=======================  ======  ==================================================================

``port_repeaters.tcl`` puts a BUFx12f at each joint and moves the port buffer beside its
source, which matters most for ``scan_out`` (about 310 um from S3 to the west edge).

.. figure:: images/dunlin_fec_3_place.png
   :width: 700px

   The top after detailed placement, with the coded registers in their strip along the
   south edge under S3 and the east column, and the payload delay line along the east
   edge (run top_route_7).

Pins
~~~~

Each pin group is spread evenly over its span on its layer's tracks:

- ``client_data`` on the north edge on M5, the lane of slice s (bits 128s to 128s + 127)
  above slice s, and the other client pins, ``clk`` and ``rst_n`` within 5 um either side
  of the die's centre, with ``clk`` in the middle.
- ``pass_in`` on the south edge and ``pass_out`` on the north edge, on M7 above S0 and S1
  (above the slices' M1 to M5 routing), each straight across from its partner.
- ``coded_*`` on the south edge on M5, from S3's west edge to the east end.
- ``status_*`` and ``scan_*`` on the west edge on M4, beside the north band.

The coded registers stand straight above their pins, because along the east edge they
sent every coded output through the south-east corner, which then held every router
violation (run top_route_5, design review IM-6). Their strip reaches the east edge, so
that the planned move of the ``coded_*`` pins there keeps them within about 85 um.

Routing
~~~~~~~

The top routes on M2 to M7, with M6 and M7 over a slice and only M7 over SEQ, so M6 is
the only east-west layer over the partitions. All 512 crossbar nets of a side
(``mem_word`` and ``cross_chunk``) run from the slices' north-edge pins across S1 (or
S2) on M6 to SEQ's west (or east) edge. M6 has 15.6 tracks a micrometre, and the top's
M6 straps (two of 0.288 um, 0.096 um apart, at 4.32 um) take 18% of them. The top half
of SEQ's edge (37.7 um) would then hold 483 free tracks for 512 nets even with no reserve
for the router, while the whole edge (75.5 um) holds 1,178 without the straps, of which
the crossbar uses 43%. Four settings follow (run record *Top level: crossbar routing*):

- SEQ's crossbar pins stand over its whole west and east edges (run top_grt_seq_pins,
  design review IM-2).
- The top has no M6 straps over the slices level with SEQ (``pdn.tcl``, run
  top_grt_straps).
- The channels have no rows (``floorplan.tcl``, run top_grt_keep_channels).
- The global router reserves 10% of M6 and M7 and 25% of M2 to M5 (``fastroute.tcl``),
  because over the partitions M6 and M7 carry only long wires with no pin access (run
  top_grt_layers).

The flow's global route stage does not finish on a route that leaves overflow, so the top
runs its own (``global_route.tcl``, ten rounds), after a first route on which
``grt_repair.tcl`` repairs slew, setup and hold. The ECO stage (``make eco-dunlin_fec``,
part of ``make final-dunlin_fec``) works on extracted parasitics. Its first and last rounds
start with the clock balance (Clocks, step 4). Each round then gives the clock trunks
their spacing rule where they lack it (Clocks, step 5), repairs slew, setup and hold at
SS and hold at FF, moves stray ``scan_out`` buffers back to their pins, and reroutes the
changed nets with their neighbours' (``ECO_ROUNDS``, ten by default). A neighbour's net
whose pins span more than 50 um keeps its wires (``ECO_NEIGHBOUR_SPAN``): routed again,
a crossing of S1 went from M7 to M2 to M4 in a channel and broke the slew limit (run
top_route_17). The hold repair at FF times the partitions' arcs with an early derate of
0.90 in place of the SDC's 0.95 (``ECO_PARTITION_EARLY_DERATE``), because flat timing
reads a path launched in a slice about 7.5 ps worse than the slice's timing view does
(run top_route_16b). The last round's hold repair also lowers the minimum input delay of
the eight ``scan_in`` ports, which feed the partitions' chains, by 20 ps
(``ECO_PORT_HOLD_SHIFT``), because flat timing reads ``scan_in[4]`` into ``u_slice0``
17 ps worse than the slice's view does (run top_route_17b). Both settings hold in the
ECO's sessions only, and sign-off's constraints are unchanged. A stage that stops resumes
at the session where it stopped when it runs again on the same routed database.

A repair buffer that lands off the rows, over a partition, a channel or the column below
SEQ, would be legalized into the nearest band, up to 200 um from the wire it was meant
to cut. After each repair on a global route and in the ECO stage such a buffer is moved
next to its driver and made a BUFx16f (``repeater_util.tcl``, design review IM-10). A
strong driver does not cut a long wire's own RC, so three more rules plan the long nets:

- Repeaters at band sites (``band_repeaters``): after the first global route and in each
  ECO round, a net longer than 120 um whose loads come within 25% of the slew limit or
  20 ps of setup gets a BUFx6f every 60 um along the leg of an L from its driver to its
  loads that lies on rows, such as the north band and then the east column for the
  payload nets.
- Every global route assigns layers by resistance (``-resistance_aware``).
- The ECO's global route closes M2, M3 and M5 in the channels, from one partition's M3
  obstruction to the next and 2 um into it (``eco_channels.tcl``), because each slice's
  abstract leaves a strip about 1 um wide along its sides unobstructed, and crossings from
  band to band otherwise ran 190 um on M3 there. Those nets then go to M7.
- Crossing repeaters (``crossing_site``): a long net with no L path on rows, such as the
  pass-through's nets from the north band to the delay line in the south band, gets a
  BUFx16f at the corner of the L whose first leg runs along its driver's band, so that
  the band leg and the crossing of the partition each have a driver of their own. Such
  a net is chosen on the band repeaters' bars. At a lower bar of 160 ps the repeaters
  put a whole bundle's crossings in the same few um of x over S1, where M7 ran short and
  the nets took M2 in the bands (run top_route_15b; design review IM-10).
- Crossing columns (``crossing_columns``): a crossing whose driver already stands at its
  corner and whose M7 column, 4 um inside the partition's edge on its load's side,
  holds more than 45% of its free tracks in routed wires moves, driver and load buffer
  both, to the nearest column within 60 um that has room and runs over partitions of
  the same height or a channel, so that its M7 runs straight. Over S1's east part the
  columns at its north edge were 52 to 79% full, and the pass-through's crossings there
  jogged to free columns and back on M6 to M2 (run top_route_15c).
- Crossing rule (``crossing_ndr``): those crossings also get double spacing on M6 and M7
  (rule ``crossing_2s``), since a straight crossing of a slice, about 190 um of M7,
  reads about 320 ps at SS with neighbours on both sides (run top_route_16).

In run top_route_7 the global route reports 18,086 overflows, 4,991 of them on M4 and
7,288 on M5, which detailed routing clears, and 17,911 in run top_route_9c, whose
detailed routing and ECO rounds also end with no violation. Detailed routing leaves 4 violations in the
north band and the ECO round none (run record *Top level: coded strip, chain ends and the
ECO stage*).

.. figure:: images/dunlin_fec_6_final.png
   :width: 700px

   The routed top after its ECO round, with no router violation (run top_route_7).

Power grid
~~~~~~~~~~

=======  ===========================================================  ==========  ==========
Layer    Shape                                                        Width (um)  Pitch (um)
=======  ===========================================================  ==========  ==========
M1, M2   rails on every row                                           0.018       0.54
M5       straps over the top's own rows                               0.12        2.16
M6       straps over the bands, the channels and every slice          0.288       4.32
M7       straps, which are also the supply pins                       0.544       8.64
=======  ===========================================================  ==========  ==========

Over each slice a macro grid of its own, inside the 2 um halo, lays M6 straps over the
slice's whole height from its M5 supply pins to the top's M7 straps, because without
them its north rows are fed only along its 0.12 um M5 pins (run top_route_4, design
review IM-5). The sequencer's M6 supply pins meet the M7 straps through a macro grid
too. The V6 cuts are 0.078 um apart, since pdngen's default array puts them 34 nm apart.

Scan
~~~~

After global placement the top's scan flops are grouped by the clock tree that reaches
them (each clock gate, then each band, the coded registers with the east band), ordered
in a snake of 5.4 um stripes within each group, and cut into eight chains of 1,114 or
1,115 flops (run top_route_7). Shift paths then stay inside one tree except at a few group boundaries,
which keeps hold buffers off them (run top_route_4).

Ahead of the cut, each chain's last flop is set aside: the top flop nearest its
``scan_out`` pin outside the reset pipeline, since no chain may end on a synchronizer's
first stage. The functional mode times ``scan_out`` at 400 ps from that flop, which a
chain cut from the group order alone missed (run top_route_5, design review IM-7). Chain
c runs from ``scan_in[c]`` through S0, S1, SEQ, S2 and S3, as the RTL joins them, and
then through the top's flops to ``scan_out[c]``, so that every partition input keeps its
RTL net for sign-off's equivalence check (run top_route_4, design review IM-3). Only the
``scan_out`` ports are rewired, which the sign-off configuration lists as inserted.

Clocks
~~~~~~

``clk`` enters at the centre of the north edge, above SEQ. The top's registers lie in a
ring around the partitions, so a single tree over the die would put its branch points
over the partitions, where no buffer can stand (run top_cts_skew, run record *Top level:
clock tree and partition clocks*). The tree is therefore built in three steps.

1. ``flow/dunlin_fec/pre_cts.tcl`` takes the partitions' clock pins off the net and
   moves each band's sinks to a tap buffer (``CLOCK_TAP_BUFFER``) at their centroid, fed
   straight from the port by a trunk buffer (``CLOCK_TRUNK_BUFFER``). The tree builder
   then builds only the bands' and the clock gates' trees. The coded registers go on the
   east band's tree, because on the south band's their capture clock came late against
   the payload registers (run top_route_6).
2. ``post_cts.tcl`` pads the early branches with BUFx4 delay buffers until every branch (a
   clock gate counts as one) meets the mean of its latest sibling at the slow corner.
   Padding balances means, so a band's earliest leaves keep their lead, and every leaf
   net whose earliest register leads the top's mean by more than ``CLOCK_LEAF_TOLERANCE``
   (30 ps) therefore gets delay buffers at its head, as many as bring that register
   within the tolerance without taking its latest register more than the tolerance past
   the mean. Before that, every tree net whose loads spread wider than
   ``CLOCK_NET_SPAN`` (60 um), or ``CLOCK_LEAF_SPAN`` (30 um) for a leaf that drives
   registers, is cut into groups, each driven by a copy of its driver. A FIFO entry's
   leaf of 20 registers over 59 um had read 111.9 ps of clock slew at TT against the 60
   ps limit (run top_route_7).
3. Each partition's clock pin is fed from the tree net that brings the partition's
   registers closest to the top's mean at both corners, through a BUFx12 every
   ``PARTITION_CLOCK_PITCH`` (60 um) and delay buffers. A tap on the tree keeps the
   common clock path of an interface path long, which cuts the derate between its ends.
   The delay buffers and the band trees scale differently between the corners, so the
   balance is a compromise.
4. The placement estimates that steps 2 and 3 work on differ from the routed wires: in
   run top_route_7 the south band's registers at ports came up to 76.1 ps before the
   mean at sign-off, and the north band's up to 58 ps after it, against the 47.1 ps
   that the specification allows. The first and the last ECO round therefore start
   with a clock balance on the extracted wires at SS (``eco_clock.tcl``). First the
   bands: each band whose mean arrival trails the latest band's by more than half a
   delay step gets delay buffers between its trunk buffer and the chain ahead of it,
   near ``clk``, where no partition's feed hangs. Then the leaves: each leaf whose
   earliest register at a port leads the mean by more than ``CLOCK_ECO_TOLERANCE``
   (30 ps) gets delay buffers at its head, and each leaf whose latest one trails the
   mean by more is fed from the net above its parent buffer, in both cases only as far
   as the leaf's other registers stay within the tolerance (design review IM-8).
5. The trunks, from ``clk`` to each band's tap and each partition's clock pin, run up
   to 200 um over the partitions. Without a rule of their own, the nets that an ECO
   round routed beside the south band's trunk moved its capacitance by 11 fF and its
   band by 30 ps (run top_route_13b). Each ECO round therefore gives every trunk net
   that lacks it the rule ``clock_trunk_2s`` (``CLOCK_TRUNK_NDR``: double spacing on M4
   to M7) and routes it again; the last round's balance then reads the trunks as they
   stay (run record *Top level: clock trunks, crossing repeaters and the bands'
   balance*).

A partition's insertion delay is the mean clock arrival at its registers, which its
abstract step writes beside its timing views (``NAME_CORNER.insertion``). Sign-off's
figure is later, because the partition's SDC drives ``clk`` through a BUFx4.

==============================================  =====  =====  =====  ===============
Mean clock arrival at the registers (ps)        SS     TT     FF     Run
==============================================  =====  =====  =====  ===============
Slice, from its ``clk`` pin                     275.1  209.3  171.5  slice_rebuild
Slice, at sign-off                              304.2  225.9  182.0  slice_rebuild
SEQ, from its ``clk`` pin                       185.2  137.7  110.6  seq_pins_slew10
SEQ, at sign-off                                200.6  147.6  117.3  seq_pins_slew10
==============================================  =====  =====  =====  ===============
