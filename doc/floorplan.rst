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
   * - ``make eco-LEVEL``
     - the slice's scripted ECO rounds on the routed database, which ``make final-fec_slice``
       also runs
   * - ``make abstract-LEVEL``
     - LEF, a Liberty view and the insertion delay for each corner under
       ``build/LEVEL/abstract``
   * - ``make handoff-LEVEL``
     - GDS, LEF, Liberty views, netlist, SPEF and SDC under ``build/handoff/LEVEL``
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
macros' own area. It is 52% at every level except the slice, which is sized at 46%. At
52% the slice's global route does not converge, while 40% and 46% route with no overflow
(runs slice_util40, slice_util46 and slice_util52). The routing demand comes from the
SRAM pins and the 128-bit buses in the column between the stacks, not from the cell
area, so the column's width sets it. The miss against the specification's 52% is listed
in ``signoff/pending``. Each flop is counted as the scan flop that replaces it. The
slice's core is therefore

    2,130.8 / 0.46 + 5,617.9 = 10,250.1 um2,

shaped at the plan's aspect of 190 / 60 = 3.17 and rounded up to whole sites and rows:
56.916 x 180.360 um. A margin of 1.08 um (four rows) on every side holds the pins outside
the power grid, which gives a die of 59.076 x 182.520 um. This is close to the plan's
60 x 190 um.

The top's die is built around this outline, so the slice's flow holds the core at that
size (``LEVEL_CORE_SIZE``) rather than sizing it afresh. The present netlist has
2,130.5 um2 of scan cells and would come out one row lower, so its starting utilization
is 45.8% (run slice_rebuild).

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
     - 41.256, 86.400
     - R0
   * - u_bank3 (south-east)
     - 41.256, 2.160
     - R0

Each macro's edge lies on a row and its M4 pins on the M4 tracks, which together put the
macros on a grid of 2.16 um in y. The stacks stand on the core's south edge, so all the
height that they leave goes to the north band (11.0 um). Rows are cut 2 um beside every
macro and 8 um above the stacks, so the band has rows over the stacks only in its top
3.0 um (11 rows) and otherwise only above the logic column, which is about 19.5 um wide
between the halos. The band's lower part over the stacks carries only the wires from the
north pins to the column, and most of the port registers and their hold buffers stay at
the column's top (runs slice_halo_8, slice_halo_4 and slice_route_46). The check
registers sit at the foot of the column, above their pins.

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
and 20 um, with clock wires estimated on M4 and M5. Four changes follow the tree, and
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
     - An input holds for only 20 ps after the mean arrival, so every picosecond by
       which a port register is clocked later than that costs a hold buffer.
   * - Every flop more than 30 um from its leaf buffer (``CLOCK_SINK_REACH_UM``) is
       moved to a BUFx8 of its own, placed at the middle of those flops and fed from
       the net above their leaf.
     - The tree builder hung the address registers of check word 1, which sit about
       50 um north of the rest of their gated branch, on leaves up to 93 um away, at
       89.8 ps of clock slew at TT against the limit of 60 (run slice_eco_46). Run
       slice_rebuild moved 16 flops to four such buffers, and its worst clock slew at
       TT is 32.6 ps.
   * - Hold repair may add buffers up to 40% of the instances.
     - The slice takes 2,134 (run slice_rebuild), most of them on the inputs and the
       scan chains.

Routing
~~~~~~~

The slice routes on M2 to M5. The global router derates M2 by 25%, as the platform does,
and M3 to M5 by 5% only, because the column between the stacks is the only place to
route (run slice_grt_adjust), and it runs 60 congestion iterations in place of 30.
At 46% the global route has no overflow. Detailed routing ended with no violation in run
slice_route_46, and with one in run slice_rebuild (``capture_q[95]`` against
``u_bank2`` on M2), which the ECO rounds routed again.

Slew is repaired to 75% of the limit (``SLEW_MARGIN = 25``). On estimated wires the flow
had left 32 pins over the 320 ps limit at the slow corner, most of them XNOR inputs in
the column's middle, driven by port registers about 75 um to the north (run
slice_eco_46). Run slice_rebuild has none.

ECO rounds
~~~~~~~~~~

The flow's hold repair, which sees both corners in one session, puts four or five hold
buffers on many inputs that need one or two, and those inputs then miss setup at the slow
corner (-90.7 ps on ``row_data_q[114]`` in run slice_rebuild). ``make final-fec_slice``
therefore runs ``make eco-fec_slice`` between routing and the final report. Each round is
an OpenROAD session of one corner, as sign-off times it, on parasitics extracted from the
routed slice with the platform's rules.

.. list-table::
   :header-rows: 1

   * - Round
     - Corner
     - What it does
   * - ``eco_input_hold.tcl``
     - SS
     - takes off the hold buffers that each failing input path does not need (about
       35 ps each, keeping two), and repairs slew and capacitance
   * - ``eco_hold.tcl``
     - FF
     - repairs hold to 6 ps (``ECO_HOLD_MARGIN``), places the new cells with every other
       cell locked, and routes the changed nets and those at the router's last
       violations
   * - ``eco_slvt.tcl``
     - SS
     - swaps the LVT cells on paths that still fail for their SLVT twins, which keep
       the footprint and the wires
   * - ``eco_check.tcl``
     - FF
     - reports the slack of the result

The 6 ps of hold are kept because flat timing of the hierarchy reads hold inside a block 4
to 6 ps worse than the block alone. The result is written as ``6_1_fill.odb``, from which
the flow makes the final report, the GDS and the abstract. In run slice_rebuild the
rounds removed 114 hold buffers, added 36 and swapped 20 cells, and sign-off reads
+0.05 ps of setup at SS and +5.9 ps of hold at FF (run record *Slice: rebuilt with the
ECO stage*).

Abstract
~~~~~~~~

The abstract is written under ``build/fec_slice/abstract``, each corner's view in a
session of its own and from the SDC without its driving cells. The top's tree must reach
each slice's ``clk`` pin earlier by the mean clock arrival at its registers, which the
abstract records beside each view (``fec_slice_CORNER.insertion``):

.. list-table::
   :header-rows: 1

   * - Corner
     - SS
     - TT
     - FF
   * - Insertion delay (ps)
     - 275.1
     - 209.3
     - 171.5

These are from the ``clk`` pin (run slice_rebuild). Sign-off's mean arrivals of 304.2,
225.9 and 182.0 ps also count the BUFx4 that the slice's SDC puts on ``clk``.

.. figure:: images/fec_slice_6_final.png
   :height: 600px

   The routed slice (run slice_rebuild).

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
   * - West, from north to south
     - ``mem_word`` and ``cross_chunk`` of slice 0, then of slice 1
     - M4
   * - East, from north to south
     - ``mem_word`` and ``cross_chunk`` of slice 3, then of slice 2
     - M4
   * - North, from west to east
     - ``cfg_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``mem_rd_*``, ``slot_*``
     - M5

The crossbar pins are spread evenly over the whole west and east edges, from 1.0 um
above the south end to 1.0 um below the north end, on M4 tracks 0.144 or 0.192 um apart
(about 0.147 um on average). Within a slice ``mem_word`` stands above ``cross_chunk``,
each with bit 0 at the north end, so the west edge runs ``mem_word[0]`` to
``cross_chunk[255]`` and the east edge ``mem_word[384]`` to ``cross_chunk[383]``. The
top's 512 crossbar nets on each side reach these pins on M6 over the slices, and the top
half of the edge holds too few free M6 tracks for them (see Sequencer pins under Top
level). With the pins over the whole edge, the crossbar registers also spread over the
whole height, and the sequencer's own global-route demand and wire length both fell by
12% (runs seq_signoff and seq_pins).

The read request ``mem_rd_*`` goes to all four slices, so it stands on the north edge
with the control pins and not with one slice's crossbar pins.

The grid has the slice's M1 and M2 rails and M5 straps, and adds M6 straps (0.288 um wide,
0.096 um apart, 5.4 um pitch) that are also the supply pins. The scan chains hold 359 or
360 flops.

The sequencer's clock tree is built like the slice's. Its hold repair aims at 15 ps in
place of the shared 10 ps, because the flow, with both corners in one session, reads the
fast corner's hold 6 to 8 ps better than sign-off does, and the block must keep at least
4 ps of hold for flat timing at the top. With that margin two select nets of about 90
sinks reached 332 ps of slew at the fast corner, against the 320 ps limit, so slew repair
aims 10% under the limit (runs seq_pins and seq_pins_hold15). The sequencer routes
without overflow and with no router violation, and keeps +29.0 ps of setup and +7.4 ps
of hold at sign-off (run seq_pins_slew10).

The abstract is written under ``build/fec_seq/abstract``, with each corner's mean clock
arrival at the registers beside its timing view (``fec_seq_CORNER.insertion``). The top's
tree must reach the sequencer's ``clk`` pin earlier by that arrival. Sign-off reads the
same arrival about 7 to 15 ps later, since its SDC drives ``clk`` through a BUFx4 and
counts that cell's delay too.

.. list-table::
   :header-rows: 1

   * - Corner
     - SS
     - TT
     - FF
   * - Insertion delay from the ``clk`` pin (ps)
     - 185.2
     - 137.7
     - 110.6
   * - Mean clock arrival at sign-off, with the BUFx4 driver (ps)
     - 200.6
     - 147.6
     - 117.3

.. figure:: images/fec_seq_6_final.png
   :height: 500px

   The routed sequencer with its crossbar pins over the whole west and east edges (run
   seq_pins_slew10).

Top level
---------

Size
~~~~

The top is sized by its partitions, not by a utilization. ``flow/dunlin_fec/die.tcl``
reads each partition's outline from its abstract and lays the five partitions out in
one row, west to east S0, S1, SEQ, S2, S3, between the bands that hold the top's own
logic.

A partition that has no abstract yet, as in a clean checkout, is read from a port-only
stub. ``flow/dunlin_fec/partition_stub.py`` writes its LEF and Liberty under
``build/dunlin_fec/stubs`` from the partition's own RTL, so that ``make synth-dunlin_fec``
and the early sign-off checks run without the partitions' flows. The stub's pins have no
shapes, and the floorplan stops on it (FLW-0930). Once the abstract is there, the flow
reads it instead.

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
     - the partition halos (2 each) and the wires between partitions
   * - ``SOUTH_BAND``
     - 25
     - the pass_in registers and the check chunks' path east
   * - ``NORTH_BAND``
     - 26
     - client input registers, FIFO, reset, row and slot registers, pass_out registers;
       at the plan's 20 um its east-west wires overflowed M4 and M6 (design review IM-4)
   * - ``EAST_COLUMN``
     - 25
     - payload delay line, output merge, parity insertion and the coded registers
   * - ``PARTITION_HALO``
     - 2
     - keep-out around every partition (rows are cut there)

Each partition's origin is snapped to 1.728 um in x and 2.16 um in y, which are whole
numbers of sites, rows and M4 to M7 tracks, so that the abstracts' pins stay on the top's
tracks. Snapping widens each 10 um channel to between 10.4 and 10.8 um, inside the plan's
12 um. The die is then

    width = 5.184 + 4 x 57.564 + 58.698 + 4 channels + 25, rounded up to 1.728 um
    height = 25.92 + slice height + north band, rounded up to 2.16 um

which gave 359.424 x 224.640 um in run top_place_views, with the slice's placed
outline (57.564 x 177.660 um). With the slice's present outline (57.996 x 179.280 um) and
the routed sequencer's abstract (58.698 x 77.490 um) it is 361.152 x 226.800 um (1.59:1,
runs top_grt_seq and later). With the rebuilt slice (59.076 x 182.520 um) and the north
band at 26 um it is 366.336 x 235.440 um (1.56:1, run top_route_5). The core is inset by
1.08 um on every side, so that no grid strap reaches a pin.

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
     - 139.968, 127.440
     - R0
   * - S2
     - u_slice2
     - 209.100, 25.920
     - MY
   * - S3
     - u_slice3
     - 276.492, 25.920
     - MY

SEQ's top edge lines up with the slices' north edges, and S2 and S3 are mirrored. The
rows in the four channels and in the central column below SEQ are cut away, so that the
top's logic stays in the bands and the east column (runs top_place_column and
top_grt_channels). Logic in a channel sends its nets east-west over a partition, where
the top has no free horizontal layer but M6, or over SEQ, where it has none. The channels
therefore hold wires only. Global placement still leaves some cells there, which the
legalizer carries to the nearest rows, up to 91 um away.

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
     - 5.4 um strip along the north edge, under the pass_out pins
   * - coded_out
     - the coded output registers (516)
     - 15.12 um strip along the south edge, above the ``coded_*`` pins, from S3's west
       edge to the east edge
   * - payload
     - the payload delay line (2,048)
     - 15.12 um strip along the east edge, from the coded_out strip to the north band

The port registers are found by tracing each port through buffers and inverters to the
first flip-flop, and the payload delay line by its register name, so the scripts need no
instance lists. The client input registers need no region, since their pins hold them in
the north band. Left free, the payload delay line was placed in the south band below
SEQ, and its 512 inputs from the row registers crossed SEQ on M7 (run top_grt_channels).

The pass_out strip is shallower than the others, because it shares the north band above
S0 and S1 with lanes 0 and 1 of the FIFO and the row registers. At 7.56 um it took 946
um2 of the 2,600 um2 of rows there for 171 um2 of registers. The rest of the band was
then fuller than the target density, and the placer spread 410 FIFO entries and 80 row
registers out of the band, some as far as the south band. At 5.4 um all but 191 and 47 of
them stay in the band (run top_place_strip54). A 3.78 um strip keeps a few more there,
but the band's global-route overflow rises further (run top_place_band).

Placement
~~~~~~~~~

The top is placed by wire length alone (``GPL_TIMING_DRIVEN = 0``) at a target density
of 0.45, and keeps the buffer trees that synthesis built. The timing-driven mode is not
used for two reasons. With the payload delay line in a region, its first repair came on
the unspread placement and had not ended after seven minutes. It also removes the
synthesis buffers first, and repair_design then drove the FIFO's read select, which
reaches the multiplexers of all 512 row registers, through a chain of 23 buffers along
the band (run top_place_unbuffer). A target density of 0.60 would hold the band's logic
closer together, but the coded_out region does not converge at it (run
top_place_density60).

An output port has no slew limit of its own, so repair_design leaves a single buffer to
drive a long wire to the pin. ``flow/dunlin_fec/port_repeaters.tcl`` therefore cuts every
output wire longer than ``PORT_REPEATER_PITCH`` (100 um) into equal spans, with a
BUFx12f at each joint, before repair_design runs. The port buffer is moved beside its own
source and given the same cell, because the placer can leave it anywhere along the wire
(run top_place_head). This matters for ``scan_out``, which runs about 310 um from S3 to
the west edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top_grt_seq_pins
     - before
     - -212.4
     - -1,871.6
     - ``u_row.row_data[21]``, from the FIFO's read select
   * - top_place_unbuffer
     - synthesis buffers removed
     - -456.8
     - -42,882.1
     - ``u_row.row_data[66]``, from the FIFO's read select
   * - top_place_band
     - pass_out strip 3.78 um, output repeaters
     - +41.7
     - 0
     - ``scan_out[5]``
   * - top_place_strip54
     - pass_out strip 5.4 um, output repeaters
     - +39.0
     - 0
     - ``scan_out[5]``

Slack is given at the slow corner with ideal clocks and placement parasitics, before any
timing repair. The worst path between registers in run top_place_strip54 is the read
select into ``u_row.row_data[1]``, with 143.7 ps to spare. With the present synthesis
the same path is the worst endpoint of the top, at +11.2 ps (run
top_place_head_source).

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
coded registers stand in a strip straight above their pins, and the strip reaches the
east edge, so that the planned move of the ``coded_*`` pins to the east edge keeps every
coded register within about 85 um of its new pin. Held along the east edge of the east
column instead, they sent all 516 outputs down to the south-east corner and then west
along the south band, and the corner held most of the top's remaining overflow and, after
detailed routing, every router violation (runs top_grt_probe_5 and top_route_5).

Routing
~~~~~~~

The top routes on M2 to M7. Over a slice it has M6 and M7 (the slice uses M1 to M5), and
over SEQ only M7, so M6 is the only east-west layer over the partitions. The crossbar
(``mem_word`` and ``cross_chunk``, 512 nets on each side of SEQ) runs from the slices'
north-edge pins to SEQ's west and east edges. Every one of the 512 nets of a side crosses
S1 (or S2) on M6, since S1's own 256 start over S1 and S0's 256 cross all of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - M6 pitch
     - 0.064 um, 15.6 tracks a um
   * - Top's M6 straps (two of 0.288 um, 0.096 um apart, 4.32 um pitch)
     - 12 of 67.5 tracks with their spacing, 18%
   * - Free M6 tracks a um of slice height
     - 12.8 with the straps, 15.6 without
   * - Slice height for 512 nets
     - 40.0 um with the straps, 32.8 um without
   * - The same, with the global router's 25% reserve
     - 53.3 um with the straps, 43.7 um without
   * - SEQ's crossbar pins, top half of its edge (38.8 to 76.5 um)
     - 37.7 um, so 483 tracks with the straps and 589 without
   * - SEQ's whole edge (1.0 to 76.5 um)
     - 75.5 um, so 1,178 tracks without the straps, 43% of them used

The crossbar therefore cannot run just below the north band as planned: the top half of
SEQ's edge holds 483 free tracks for 512 nets even with no reserve for the router. In the
first global route with the routed sequencer (run top_grt_seq) the overflow was highest
over the east part of S1 and the west part of S2, where the nets converge on SEQ's pins.

These changes followed, each judged at global route with two congestion rounds (run
record *Top level: crossbar routing*):

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Overflow after (before)
   * - No top M6 straps over the slices level with SEQ. Each slice gets M6 straps of
       its own from its south edge to below SEQ (pdn.tcl).
     - 18% more M6 tracks where the crossbar runs
     - 17,808 (20,022), run top_grt_straps
   * - No rows in the channels (floorplan.tcl)
     - The top's logic there crossed S3 and SEQ east-west
     - 16,397 against 21,204 with the rows kept (run top_grt_keep_channels, with
       every other change)
   * - The payload delay line in the coded_out region
     - Placed in the south band below SEQ, its inputs crossed SEQ on M7
     - 22,392 (23,626), run top_grt_payload
   * - Global-route reserve 10% on M6 and M7, 25% on M2 to M5 (fastroute.tcl)
     - Over the partitions M6 and M7 carry only long wires, with no pin access
     - 17,231 (22,392), run top_grt_layers
   * - SEQ's crossbar pins over its whole west and east edges (tested on a scratch
       view, then built into the sequencer, design review IM-2)
     - Spreads the crossbar over 75 um of height
     - 16,397 (17,231), run top_grt_seq_pins

Two congestion rounds leave the router far from its best, so the counts compare runs and
do not predict detailed routing. With the flow's ten rounds the same placement still
overflows 14,713 times (run top_grt_seq_pins_10), so the top does not route yet. What overflows in run top_grt_seq_pins is the north band
(the payload's 512 nets on their way east, beside the FIFO and the row registers), the
north-east corner of S1 where the north band meets SEQ's west edge, the pass-through's
repeaters, which the cut channels push to the 5 um west margin and whose wires then cross
S0, and the coded registers' south end.

.. figure:: images/dunlin_fec_grt_overflow.png
   :width: 700px

   Global-route overflow of run top_grt_seq_pins: red east-west, blue north-south.

With the FIFO and the row registers held in the north band (run top_place_strip54), ten
rounds leave 15,354 overflows (run top_grt_strip54), 4% more than before, on 4% less
wire. The 2-D overflow falls from 842 to 592 gcell edges, most of it over S0, where the
displaced registers' wires had crossed, while M4 and M6 in the band carry more. With the
3.78 um strip the count is 16,086 (run top_grt_band). A north band of 22 or 24 um clears
most of the band's own 2-D overflow but leaves 19,621 and 18,666 overflows, most of the
rise on M5 and M7 (runs top_grt_north22 and top_grt_north24), so the band stays at 20 um.
With the present synthesis and the final flow the top meets 941 ps at placement by 11.2
ps (run top_place_head_source), and ten rounds leave 14,983 overflows (run
top_grt_head_source).

On the rebuilt partitions, with the bands' clock trees and 12,217 hold buffers from the
repair after the tree, twenty rounds leave 8,980 overflows (run top_route_1)::

    M4              987917        277160           28.05%             7 /  1 / 3078
    M5              879786        270471           30.74%             1 /  6 / 1566
    M6             1114902        271181           24.32%             8 /  0 / 3341
    M7             1635616        233992           14.31%             1 /  6 /  813
    Total          6959709       1660509           23.86%            21 / 17 / 8980

The flow's own global route stage does not finish on a route that leaves overflow, so
the top runs a global route stage of its own (``flow/dunlin_fec/global_route.tcl``, ten
rounds) and takes up the flow at detailed routing. Ten rounds leave 11,253 overflows, and
six rounds of detailed routing bring the violations from 30,043 down to 700, not to zero
(run top_route_4, run record *Top level: routing on the rebuilt partitions*).

The present flow adds a repair stage ahead of that route (``grt_repair.tcl``): it routes
once, repairs slew, setup and hold on that route's parasitics, legalizes, and the global
route stage then routes the result afresh. An ECO stage on the routed top
(``make eco-dunlin_fec``, also run by ``make final-dunlin_fec``) repairs slew and setup at
SS and hold at FF on extracted parasitics, moves any ``scan_out`` buffer that stands
farther from its pin than the chain's last flop back to the pin, and routes the changed
nets together with the nets of every cell beside a changed one (``ECO_ROUNDS`` rounds,
one by default). With the coded registers along the east edge, detailed routing left
429 violations and the ECO round 165, all in the south-east corner (run top_route_5).
With the coded registers in their strip above the pins, detailed routing leaves 4
violations in the north band and the ECO round none (run top_route_7, run record *Top
level: coded strip, chain ends and the ECO stage*). The global route still reports
18,086 overflows, 4,991 of them on M4 and 7,288 on M5, which detailed routing clears.

.. figure:: images/dunlin_fec_6_final.png
   :width: 700px

   The routed top after its ECO round, with no router violation (run top_route_7).

Sequencer pins
^^^^^^^^^^^^^^

The sequencer's crossbar pins stand over its whole west and east edges, in the order and
on the layer (M4) that they had in the top half of each edge (see Sequencer). Since the
top has no M6 straps over the slices level with SEQ, the 512 nets of a side then have
75.5 um of edge with 1,178 free M6 tracks, in place of 37.7 um with 589. Run
top_grt_seq_pins tested this on a copy of the routed abstract with its pins moved, and
the sequencer was then rebuilt with the pins in its own floorplan (run seq_pins_slew10).
Its outline stays 58.698 x 77.490 um, so the top's die does not change. Alternating M4
and M6 pins were prepared as well (the top's M6 wires would then enter without a via
stack in the channel) but not routed.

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
     - straps over the bands, the east column and the channels
     - 0.288
     - 4.32
   * - M6
     - straps over each slice, over its whole height
     - 0.288
     - 4.32
   * - M7
     - straps and supply pins
     - 0.544
     - 8.64

Each slice has a macro grid of its own, with the partitions' 2 um halo, which keeps the
top's M6 straps off it (``-obstructions M6``) and lays its own M6 straps over the whole
slice. They join the slice's M5 supply pins below and the top's M7 straps above. The
sequencer's M6 supply pins meet the M7 straps through a macro grid too. The V6 cuts are
spaced at 0.078 um, since pdngen's default array puts them 34 nm apart.

Up to run top_route_4 the slice grid's straps stopped below SEQ, to leave M6 over the
slices' north part to the crossbar. That part of each slice then had no strap. In a
static IR experiment on the database of run top_route_4, with each slice's 40.5 mW
spread over its height, its north rows dropped up to 404 mV through the slice's own M5
pins alone (an upper bound, since the slice's internal grid is not in its abstract).
With the straps added over the whole slice, the same model dropped 1.5 mV (0.22%). The crossbar and payload used 1 to 3 of about 14 M6 tracks a
micrometre over the slices in run top_route_4, and the straps take 1.7.

Scan
~~~~

The top's own flops become scan flops as in the partitions. After global placement they
are sorted by the clock tree that will reach them: the flops behind each clock gate
form a group, and the others are grouped by band (south, east, north), as the clock
trees are. The coded registers join the east group wherever their strip lies, since
their clock comes from the east band's tree. Within a group the flops are ordered in a snake of 5.4 um stripes from the
north edge down, and the groups follow one another (the bands, then the FIFO entries'
gates). The whole order is cut into eight equal chains, of 1,114 or 1,115 flops. Shift
paths then stay inside one clock tree except at the few group boundaries. Ahead of the
cut, each chain's last flop is set aside: the top flop nearest its ``scan_out`` pin,
outside the reset pipeline, since no chain may end on a synchronizer's first stage. The
functional mode times ``scan_out`` at 400 ps from that flop. Cut from the group order
alone, two chains lay wholly in the east column and ended 350 to 430 um from their pins
on the west edge, and ``scan_out[2]`` missed by 173 ps (run top_route_5). The long link
into the reserved flop is a shift path, which the functional mode times at the full
period. With the
chains stitched by location alone across gate groups, about 3,200 of the hold buffers
after the tree sat on shift paths (run top_route_4).

Chain c runs from ``scan_in[c]`` through S0, S1, SEQ, S2 and S3, as the RTL joins them,
and then through its share of the top's flops to ``scan_out[c]``. The top's flops come
after the partitions rather than before them, so that every partition input keeps the
net that the RTL gives it. Sign-off's equivalence check compares every partition input
with the RTL in functional mode, and with the top's flops ahead of S0 it found
``u_slice0/scan_in[0]`` to ``[7]`` changed (run top_route_4). Only the ``scan_out``
ports are rewired, which the sign-off configuration lists as inserted.

Clocks
~~~~~~

``clk`` enters at the centre of the north edge, above SEQ. The top's registers lie in a
ring around the partitions (the north band, the east column and the south band), so a
single tree over the die would put its branch points over the partitions, where no buffer
can stand. Run top_cts_skew showed that such a tree runs between the bands and back, with
912 ps of mean insertion and 266 ps of spread (run record *Top level: clock tree and
partition clocks*). The top's tree is therefore built in three steps.

1. ``flow/dunlin_fec/pre_cts.tcl`` takes the partitions' clock pins off the net, sorts
   the other clock sinks into the three bands and moves each band's sinks to a tap
   buffer (``CLOCK_TAP_BUFFER``) at their centroid. Each tap is fed straight from the
   port by a trunk buffer (``CLOCK_TRUNK_BUFFER``) beside the clock pin. The tree
   builder then builds only the bands' trees and the clock gates' trees
   (``-clk_nets``). The coded registers go on the east band's tree, although their
   strip lies along the south edge under S3: on the south band's tree, which then
   spanned the die, their capture clock came late against the east column's payload
   registers, and the first global route read -80 ps of hold and 63 ns of total hold
   miss, against 8 ns with the registers in the east column (runs top_route_6 and
   top_route_5).
2. ``post_cts.tcl`` pads the early branches with BUFx4 delay buffers, from the root
   down, until the registers of every branch meet the mean of their latest sibling at
   the slow corner. A clock gate counts as a branch, so the FIFO's gated trees are
   padded too. Padding balances means, so a band's earliest leaves keep their lead:
   the pass-through's input registers came 60.4 ps before the mean at sign-off, where
   the specification allows registers at ports 47.1 ps (run top_route_5). Every leaf
   net whose earliest register leads the top's mean by more than
   ``CLOCK_LEAF_TOLERANCE`` (30 ps) therefore gets delay buffers at its head, as many
   as bring that register within the tolerance without taking the net's latest
   register more than the tolerance past the mean. In run top_route_7 this padded 10
   nets, and once routed the south band's tree still came out early: registers at
   ports reached 76.1 ps before the mean at sign-off (design review IM-8, open).
3. Each partition's clock pin is fed from the tree net that brings the partition's
   registers closest to the top's mean register arrival at both corners, through a
   BUFx12 every ``PARTITION_CLOCK_PITCH`` (60 um) and as many delay buffers as help. A
   partition's insertion delay is the mean clock arrival at its registers, which its
   abstract step writes beside its timing views (``NAME_CORNER.insertion``). Taps on the
   tree, rather than on the port, keep the common clock path of an interface path long,
   which cuts the derate between its two ends.

.. list-table:: Insertion delays of the partitions, from the clock pin
   :header-rows: 1

   * - Partition
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Source
   * - SEQ
     - 185.2
     - 137.7
     - 110.6
     - abstract of run seq_pins_slew10
   * - slice
     - 275.1
     - 209.3
     - 171.5
     - abstract of the rebuilt slice with its ECO stage

With the bands' trees, the top's registers spread from 460 to 542 ps at the slow corner,
against 769 to 1,035 ps with a single tree (run top_cts_bands). On the rebuilt
partitions the top's registers spread from 422 to 534 ps (mean 472 ps) at the slow corner
and from 265 to 313 ps (mean 287 ps) at the fast one, and every partition's registers
came within 27 ps of the top's mean at both corners (run top_route_1). The delay buffers
and the band trees scale differently between the corners, so the balance is a compromise
of the two.

Checks
~~~~~~

``make check-floorplan-LEVEL`` runs ``scripts/check_floorplan.tcl`` on a level's placed
database with the level's own flow settings. It fails on any of these, with a line for each
item:

- a partition's starting utilization, measured on the same run's floorplan database,
  more than 1 point from 52%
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

   The top after detailed placement, with the coded registers in their strip along the
   south edge under S3 and the east column, and the payload delay line along the east
   edge (run top_route_7).
