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
macros' own area, 52% at every level. Each flop is counted as the scan flop that replaces
it. The slice's core is therefore

    2,130.8 / 0.52 + 5,617.9 = 9,715.6 um2,

shaped at the plan's aspect of 190 / 60 = 3.17 and rounded up to whole sites and rows:
55.404 x 175.500 um. A margin of 1.08 um (four rows) on every side holds the pins outside
the power grid, which gives a die of 57.564 x 177.660 um. The core is smaller than the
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
     - 1.080, 88.560
     - MY
   * - u_bank1 (south-west)
     - 1.080, 4.320
     - MY
   * - u_bank2 (north-east)
     - 39.744, 88.560
     - R0
   * - u_bank3 (south-east)
     - 39.744, 4.320
     - R0

Each macro's edge lies on a row and its M4 pins on the M4 tracks, which together put the
macros on a grid of 2.16 um in y. The two banks of a stack are therefore 0.24 um apart.
Rows are cut 2 um around every macro. Two thirds of the height left over by the stacks
goes to the north band before the macros are moved up to their grid, which holds the registers of the row, cross and mem ports, three
times as many as the check registers in the south band. The bands are 4.0 um (north) and
3.2 um (south) high, and the logic column between the halos is about 18 um wide.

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
   * - South
     - ``check_chunk[0]`` to ``check_chunk[127]``

Note that in the mirrored copies S2 and S3 the lanes run from east to west.

.. figure:: images/fec_slice_3_place.png
   :height: 600px

   The slice after detailed placement (run slice_map_lvt).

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

The slice has one clock pin, ``clk``, at the middle of the north edge. Its tree is built by
the flow's clock tree step and repaired at both corners after the SDC is read again with
the tree in place. Its insertion delay is read from the routed abstract for the top's
tree. The slice has not been taken past detailed placement yet.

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

.. figure:: images/fec_seq_3_place.png
   :height: 500px

   The sequencer after detailed placement (run seq_place).
