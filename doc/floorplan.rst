Dunlin-FEC floorplan and clocking
=================================

Dunlin-FEC is built as four copies of the encoder slice (``fec_slice``) and one sequencer
(``fec_seq``), each hardened on its own, under the top level ``dunlin_fec``. Each
partition is sized from its own first synthesis, so that every region starts at the same
utilization. This guide gives the sizes, the placement of the macros and pins, the power
grid and the clock plan of each level, and the runs that set them. The run records are
in ``runs/`` (``runs/runs.csv`` and one page for each decision).

Running the flow
----------------

Every level runs through OpenROAD-flow-scripts with the project's own scripts in
``flow/common`` and ``flow/LEVEL``. You start a stage from the repository's root, and
make reruns only the stages whose inputs changed. Each stage writes its database under
``build/LEVEL/results/asap7/LEVEL/base``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth-LEVEL``
     - flat synthesis (``1_2_yosys.v``, also written as ``1_synth.v``)
   * - ``make floorplan-LEVEL``
     - core size, macros, pins, scan flops, taps and power grid
   * - ``make gpl-LEVEL``
     - through global placement and scan stitching
   * - ``make place-LEVEL``
     - through port buffering, repair and detailed placement
   * - ``make cts-LEVEL``, ``route-LEVEL``, ``final-LEVEL``
     - clock tree with timing repair, routing, and the final database
   * - ``make abstract-LEVEL``
     - LEF and a Liberty view for each corner under ``build/LEVEL/abstract``
   * - ``make check-floorplan-LEVEL``
     - starting utilization, macros, pins, SLVT share and scan chains
   * - ``make report-LEVEL``
     - slack at both corners, cell count, SLVT share and the worst paths
   * - ``make image-LEVEL``
     - a picture of the placement under ``doc/images``

Every run uses ``NUM_CORES`` threads (8 unless you set it).

Encoder slice
-------------

Size
~~~~

The slice was synthesized flat with ABC's delay script on LVT cells (run
slice_map_lvt). It came in well under the planned size, because the sub-encoders'
remainder matrices map into compact XOR trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Standard cells
     - 23,000
     - 12,470
   * - Flip-flops
     -
     - 2,130
   * - Cell area after the scan swap
     -
     - 2,130.8 um2
   * - SRAM macros
     - 4
     - 4 (5,617.9 um2)

Core
~~~~

The starting utilization is the cell area of the scan netlist over the core area less the
macros' own area. It is 52% at every level except the slice, which is sized at 50%, the
low end of the specification's range (run slice_band_50). At 52% the north band could not
hold the input registers' hold buffers. Each flop is counted as the scan flop that
replaces it. The slice's core is therefore

    2,130.8 / 0.50 + 5,617.9 = 9,879.5 um2,

shaped at the plan's aspect of 190 / 60 = 3.17 and rounded up to whole sites and rows:
55.836 x 177.120 um. A margin of 1.08 um (four rows) on every side holds the pins outside
the power grid, which gives a die of 57.996 x 179.280 um. The core is smaller than the
plan's 60 x 190 um because the slice has fewer cells than planned.

SRAM stacks
~~~~~~~~~~~

The four 256 x 128 SRAMs (16.72 x 84 um each) stand in two stacks of two along the core's
west and east edges. Banks 0 and 1 form the west stack and are mirrored (MY), so that the
pins of every bank face the logic column between the stacks.

.. list-table::
   :header-rows: 1

   * - Bank
     - Lower-left corner (um)
     - Orientation
   * - u_bank0 (north-west)
     - 1.080, 86.400
     - MY
   * - u_bank1 (south-west)
     - 1.080, 2.160
     - MY
   * - u_bank2 (north-east)
     - 40.176, 86.400
     - R0
   * - u_bank3 (south-east)
     - 40.176, 2.160
     - R0

Each macro's edge lies on a row and its M4 pins on the M4 tracks, which together put the
macros on a grid of 2.16 um in y. The stacks stand on the core's south edge, so all the
height that they leave goes to the north band (7.8 um). Rows are cut 2 um beside every
macro and over the whole band above the stacks, so the band has rows only above the
logic column, which is about 18.6 um wide between the halos. The band over the stacks
then carries only the wires from the north pins to the column, and the registers of the
row, cross and mem ports, with the inputs' hold buffers, stay at the column's top (runs
slice_halo_8 and slice_halo_4). The check registers sit at the foot of the column, above
their pins.

Pins
~~~~

All signal pins are on M5, 0.024 x 0.192 um, spread evenly along their edge on M5 tracks.
On the north edge each lane keeps its own quarter, so its sub-encoder sits below its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, from west to east
   * - North
     - lanes 0 and 1 (``row_data``, ``cross_chunk`` and ``mem_word`` of each lane, in
       bit order), then ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``row_valid``, ``row_first``, ``row_last``, ``row_parity``, ``row_mode``,
       ``row_addr``, ``row_pair``, ``mem_rd_en``, ``mem_rd_bank``, ``mem_rd_addr``,
       then lanes 2 and 3
   * - South, below the column
     - ``check_chunk[0]`` to ``check_chunk[127]``

Note that in the mirrored copies S2 and S3 the lanes run from east to west.

.. figure:: images/fec_slice_4_cts.png
   :height: 600px

   The slice after the clock tree (run slice_halo_8).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - VDD and VSS straps, 0.072 um apart, and the supply pins
     - 0.12
     - 5.4

The M5 straps run over the SRAMs and join their M4 supply pins with V4 vias. Straps
that cross only the end of an SRAM's supply pin get no via there (PDN-0110). The IR
drop is not analysed yet.

Scan
~~~~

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
and 20 um, with clock wires estimated on M4 and M5. Three changes follow the tree, and
the SDC is then read again so that the port budgets count from the tree's mean arrival.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each SRAM clock pin is taken off the net before the tree is built, and then
       driven by a BUFx8 of its own next to it, fed from the register tree's root net.
     - The SRAM inputs need 50 ps of hold. Clocked about 45 ps ahead of their write
       registers at the fast corner, the SRAMs need hold buffers on 54 pins, against
       1,024 when hung on a leaf.
   * - Each leaf whose sinks are at least half port registers is fed one buffer
       higher in the tree.
     - The inputs must hold for 0 ps from the mean arrival, so every picosecond by
       which a port register is clocked after the mean costs a hold buffer.
   * - Hold repair may add buffers up to 40% of the instances.
     - The slice takes about 2,000 (run slice_halo_8), most of them on the inputs.

Routing
~~~~~~~

The slice routes on M2 to M5. The global router derates M2 by 25%, as the platform does,
and M3 to M5 by 5% only, because the column between the stacks is the only place to
route (run slice_grt_adjust), and it runs 60 congestion iterations in place of 30.
The slice does not route yet: 153 overflows are left at the column's top, and setup is
17 ps short after the tree (run record *Slice: clock tree and routing*). Its insertion
delay for the top's tree is therefore not known yet.

Sequencer
---------

The sequencer was synthesized the same way as the slice (run seq_place). It has 16,788
cells, against 19,000 planned, of which 2,877 are flops, and no macro. Its core at 52% is

    2,206.8 / 0.52 = 4,243.8 um2,

shaped at the plan's aspect of 80 / 60 = 1.33 and rounded up to 56.538 x 75.330 um, with
the same 1.08 um margin around it (die 58.698 x 77.490 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West, top half, from north to south
     - ``mem_word`` and ``cross_chunk`` of slice 0, then of slice 1
     - M4
   * - East, top half, from north to south
     - ``mem_word`` and ``cross_chunk`` of slice 2, then of slice 3
     - M4
   * - North, from west to east
     - ``cfg_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``mem_rd_*``, ``slot_*``
     - M5

The read request ``mem_rd_*`` goes to all four slices, so it stands on the north edge
with the control pins and not with one slice's crossbar pins.

The grid has the slice's M1 and M2 rails and M5 straps, and adds M6 straps (0.288 um wide,
0.096 um apart, 5.4 um pitch) that are also the supply pins. The scan chains hold 359 or
360 flops.

The sequencer's clock tree is built like the slice's. It routes without overflow and
with no router violation, and keeps +18.9 ps of setup and +2.9 ps of hold at sign-off
(run seq_route). Its abstract is written under ``build/fec_seq/abstract``. The top's
tree must reach the sequencer's ``clk`` pin earlier by the mean clock arrival at its
registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - SS
     - TT
     - FF
   * - Insertion delay (ps)
     - 201.1
     - 147.8
     - 117.2

.. figure:: images/fec_seq_6_final.png
   :height: 500px

   The routed sequencer (run seq_route).

Top level
---------

Size
~~~~

The top is sized by its partitions, not by a utilization. ``flow/dunlin_fec/die.tcl``
reads each partition's outline from its abstract and lays the five partitions out in
one row, west to east S0, S1, SEQ, S2, S3, between the bands that hold the top's own
logic.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value (um)
     - Holds
   * - ``WEST_MARGIN``
     - 5
     - the status and scan pins' wiring
   * - ``CHANNEL_WIDTH``
     - 10
     - the partition halos (2 each) and repeaters
   * - ``SOUTH_BAND``
     - 25
     - the pass_in registers and the check chunks' path east
   * - ``NORTH_BAND``
     - 20
     - client input registers, FIFO, reset, row and slot registers, pass_out registers
   * - ``EAST_COLUMN``
     - 25
     - output merge, parity insertion and the coded registers
   * - ``PARTITION_HALO``
     - 2
     - keep-out around every partition (rows are cut there)

Each partition's origin is snapped to 1.728 um in x and 2.16 um in y, which are whole
numbers of sites, rows and M4 to M7 tracks, so that the abstracts' pins stay on the top's
tracks. Snapping widens each 10 um channel to between 10.4 and 10.8 um, inside the plan's
12 um. The die is then

    width = 5.184 + 4 x 57.564 + 58.698 + 4 channels + 25, rounded up to 1.728 um
    height = 25.92 + 177.66 + 20, rounded up to 2.16 um

which gives 359.424 x 224.640 um in run top_place_views, with the slice's placed
outline (57.564 x 177.660 um) and the sequencer's (58.698 x 77.490 um). The core is inset
by 1.08 um on every side, so that no grid strap reaches a pin.

.. list-table::
   :header-rows: 1

   * - Partition
     - Instance
     - Lower-left corner (um)
     - Orientation
   * - S0
     - u_slice0
     - 5.184, 25.920
     - R0
   * - S1
     - u_slice1
     - 72.576, 25.920
     - R0
   * - SEQ
     - u_seq
     - 139.968, 125.280
     - R0
   * - S2
     - u_slice2
     - 209.100, 25.920
     - MY
   * - S3
     - u_slice3
     - 276.492, 25.920
     - MY

SEQ's top edge lines up with the slices' north edges, so that the crossbar runs east-west
on M6 just below the north band. S2 and S3 are mirrored. The rows in the central column
below SEQ are cut away, so that the top's logic stays in the bands, the east column and
the channels (runs top_place_slice and top_place_column).

Regions
~~~~~~~

Three groups of registers are tied to a place by the specification, and each gets an
inclusive region next to its pins. The placer keeps every other cell out of a region
whatever its type, so each region is only a strip of about five times its registers'
area. It also counts any placement blockage into every region's fixed area and then
diverges, so the top uses no blockage (runs top_regions_1 and top_column_blockage).
Detailed placement skips ``improve_placement``, which moved registers out of their
regions (run top_dpo).

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Place
   * - pass_in
     - the first pass-through stage (520)
     - 7.56 um strip along the south edge, under the pass_in pins
   * - pass_out
     - the second pass-through stage (520)
     - 7.56 um strip along the north edge, under the pass_out pins
   * - coded_out
     - the coded output registers (516)
     - 15.12 um strip along the east edge, from the south edge to the north band

The registers are found by tracing each port through buffers and inverters to the first
flip-flop, so the scripts need no instance names. The client input registers need no
region, since their pins hold them in the north band.

Pins
~~~~

Pins on the north and south edges are on vertical layers and those on the west edge on M4,
each spread evenly over its span on the layer's tracks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``client_data`` lanes of slice s (bits 128s to 128s + 127)
     - north
     - M5
     - above slice s
   * - ``client_valid``, ``client_sof``, ``client_cfg``, ``client_ready``, ``clk``, ``rst_n``
     - north
     - M5
     - 5 um either side of the die's centre, ``clk`` in the middle
   * - ``pass_out``
     - north
     - M7
     - above S0 and S1, straight above ``pass_in``
   * - ``pass_in``
     - south
     - M7
     - below S0 and S1
   * - ``coded_*``
     - south
     - M5
     - from S3's west edge to the east end
   * - ``status_*``, ``scan_*``
     - west
     - M4
     - beside the north band

The pass-through uses M7 so that it crosses S0 and S1 above their M1 to M5 routing. The
coded registers stay in the east column, so that the planned move of the ``coded_*``
pins to the east edge keeps them close.

Routing
~~~~~~~

Over a slice the top has M6 and M7, and over SEQ only M7, so the crossbar's 512 nets on
each side of SEQ cross the slices east-west on M6. In the first global route this gave
23,495 overflows, almost all over SEQ and the slices and mostly on crossbar nets (run
top_grt_views). The crossbar's room is therefore still open: see the options in that
run's record.

Power grid
~~~~~~~~~~

The top routes on M2 to M7, and its supply pins are its M7 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the top's own rows
     - 0.12
     - 2.16
   * - M6
     - straps, also over the slices
     - 0.288
     - 4.32
   * - M7
     - straps and supply pins
     - 0.544
     - 8.64

The M6 straps join the slices' M5 supply pins, and the M7 straps the sequencer's M6 supply
pins, through macro grids with the partitions' 2 um halo. The V6 cuts are spaced at
0.078 um, since pdngen's default array puts them 34 nm apart. The IR drop is not analysed
yet.

Scan
~~~~

The top's own flops become scan flops as in the partitions. After global placement they
are ordered in a snake of 5.4 um stripes from the north edge down and cut into eight
equal chains, of 1,050 or 1,051 flops in run top_place_column. Chain c runs from
``scan_in[c]`` through its share, then into ``u_slice0/scan_in[c]``, and on through S1, SEQ,
S2 and S3, as the RTL joins them, to ``scan_out[c]``.

Clocks
~~~~~~

``clk`` enters at the centre of the north edge, above SEQ. Each partition's clock pin is on
its north edge. The plan is that the top's tree reaches each partition's clock pin earlier
by that partition's insertion delay, read from its routed abstract. The top has not been
taken past detailed placement, so the tree is not built yet.

Checks
~~~~~~

``make check-plan-LEVEL`` runs ``scripts/check_floorplan.tcl`` on a level's placed
database with the level's own flow settings. It fails on any of these, with a line for each
item:

- a partition's starting utilization, measured on the same run's floorplan database,
  more than 2 points from 52%
- a row within the 2 um keep-out of any macro
- a pin group off its planned edge or half of it
- an SRAM whose pins do not face the slice's logic column
- at the top, partitions out of the order S0, S1, SEQ, S2, S3, wrongly mirrored, or a
  channel wider than 12 um
- a top routing layer or supply pin layer other than M5 (slice), M6 (sequencer) or M7 (top)
- fewer than eight scan chains from ``scan_in`` to ``scan_out``, or ``scan_en`` on an SI
  pin, or a clock gate whose test pin is not on ``scan_en``

Set ``CHECK_ODB`` to check another database.

.. figure:: images/dunlin_fec_3_place.png
   :width: 700px

   The top after detailed placement (run top_place_views).
