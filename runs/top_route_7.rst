Top level: coded strip, chain ends and the ECO stage
====================================================

Run top_route_7 rebuilt the top from synthesis in ``build/top7`` on 10 threads
(``make final-dunlin_fec BUILD_DIR=build/top7 NUM_CORES=10``), with the flow files of
commit 300d225 up to detailed routing and the ECO stage of commit 6608688. It made four
changes drawn from run top_route_5 (run record *Top level: north band, clock groups and
repair on a first global route*) and its sign-off, and two more in its ECO stage.

Changes
-------

- The coded output registers stand in a strip above their pins, from S3's west edge to
  the east edge and 15.12 um high (region coded_out), and the payload delay line in a
  strip of its own along the east edge (region payload). In run top_route_5 every router
  violation, LVS short and DRC marker lay in the south-east corner, where the coded
  registers' outputs turned from the east column west along the south band.
- The coded registers are on the east band's clock tree and in its scan group wherever
  their strip lies (``pre_cts.tcl``, ``scan_stitch.tcl``). Run top_route_6 had the strip
  on the south band's tree, whose first global route read -80 ps of hold and 63 ns of
  total hold miss.
- Each scan chain ends on a reserved flop, the top flop nearest its ``scan_out`` pin
  outside the reset pipeline. In run top_route_5 ``scan_out[2]`` missed its 400 ps
  functional budget by 173 ps, from a chain end 350 um from its pin.
- Leaf clock nets whose earliest register leads the top's mean arrival by more than 30 ps
  get delay buffers at their head (``CLOCK_LEAF_TOLERANCE``). In run top_route_5 the
  pass-through's input registers came 60.4 ps before the mean at sign-off, against 47.1
  ps.

The ECO stage gained two steps during the run, each after a failure that it showed:

- It moves every buffer of a ``scan_out`` chain that stands farther from the pin than the
  chain's last flop back to the pin. Stitching after global placement moved each chain's
  end beside its pin, but the port buffer stayed where global placement had put it, at x
  = 192 to 221 um, and repair strung two BUFx12 repeaters out to it, so each
  ``scan_out`` ran about 200 um east and back (-56 ps on ``scan_out[1]`` at global
  route). The same move belongs in the stitch script, which was not rerun.
- Its first detailed route stopped on DRT-1231, a pin without access point
  (``u_output.coded_data[393]/SI``, an unchanged register beside a new hold buffer).
  The nets of every cell beside a new or moved cell are now routed again, and a route
  that still stops that way runs again with the named cell's nets freed
  (``ECO_FREE_NEIGHBOURS``, ``ECO_ACCESS_RETRIES``).

Placement probe
---------------

The placed database was routed globally alone, ten rounds, before its clock tree (run
top_grt_probe_7, ``make grt-probe-dunlin_fec``). The congestion report's 2-D overflow,
sorted by place with the same script for all three probes:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (3-D)
     - 2-D overflow: south-east corner, elsewhere
   * - top_grt_probe_5 (coded registers along the east edge)
     - 18,086
     - 219, 70
   * - top_grt_probe_6 (coded strip, south band's tree)
     - 17,215
     - 32, 32
   * - top_grt_probe_7 (coded strip, east band's tree)
     - 17,415
     - 31, 39

Scan chains
-----------

::

    [INFO FLW-0933] Scan chain 0 ends on u_input.word_data\[1\]$_DFF_P_, 23.5 um from its pin
    ...
    [INFO FLW-0933] Scan chain 7 ends on u_input.word_data\[10\]$_DFF_P_, 19.7 um from its pin

Each chain holds 1,114 or 1,115 of the top's flops after its partitions. No ``scan_out``
needed a repeater at placement, against 1 to 4 in run top_route_5.

Clock tree and global route
---------------------------

::

    [INFO FLW-0915] east band: 2594 clock sinks on a tap at (346.4, 104.5) um
    [INFO FLW-0915] south band: 1031 clock sinks on a tap at (140.0, 13.2) um
    [INFO FLW-0947] Split long clock nets: 299 buffers
    [INFO FLW-0948] Early leaves: 10 nets padded with 10 delay buffers
    [INFO FLW-0944] slow: top registers from 420.4 to 541.9 ps, mean 465.7 ps
    [INFO RSZ-0032] Inserted 7054 hold buffers.
    worst slack max 27.89
    worst slack min 2.95

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - top_route_5, first global route
     - -290.9
     - -68.5 (8.4 ns in all)
     - 17,655
   * - top_route_7, first global route
     - -157.8
     - -49.0 (1,182 endpoints)
     - 18,308
   * - top_route_7, after repair on it
     - -250.9
     - -14.3
     - -
   * - top_route_7, second global route
     - -33.4
     - -21.5
     - 18,086

The repair on the first route left one setup endpoint at -250.9 ps,
``u_output.payload_delay[43]``, whose net crosses from the row register above S0 to the
east column. Routed again on its own from the repaired database, the same path met by
373.8 ps, so the figure belongs to that one route's detour of the net rather than to
the placement. The hold repair added 37 buffers in 1,250 passes and stopped at -14.3 ps
on ``u_row.row_first[2]/SI``, a shift path whose capture clock comes 81 ps after its
launch at FF.

Detailed routing took 39 minutes on 10 threads: 27,858 violations after the first
round, 5,776, 3,886, 201, 7 and finally 4, all in the north band (two shorts and two
spacing markers on M3 and M4, crossbar nets and a repair buffer's net), against 429 in
the south-east corner in run top_route_5.

The ECO stage
-------------

The first try of the ECO stage stopped in its detailed route on DRT-1231 (above). The
second, with the neighbours' nets freed, ran on the same routed database (flow files of
commit 6608688)::

    [INFO FLW-0924] after routing: worst setup -47.7 ps, worst hold -7.3 ps at SS
    [INFO FLW-0926] 24 scan_out buffers moved to their pins: output2083 wire4926 wire4927 ...
    [INFO RSZ-0038] Inserted 389 buffers in 378 nets.
    [INFO FLW-0924] after setup repair: worst setup 5.2 ps, worst hold -34.1 ps at SS
    [INFO FLW-0927] 375 cells beside the new or moved ones have their nets routed again
    [INFO FLW-0923] 514 new or resized cells placed, 1069 nets to reroute
    [INFO FLW-0924] before hold repair: worst setup 133.1 ps, worst hold -25.4 ps at FF
    [INFO RSZ-0032] Inserted 589 hold buffers.
    [INFO FLW-0924] after hold repair: worst setup 133.1 ps, worst hold 4.0 ps at FF
    [INFO FLW-0927] 411 cells beside the new or moved ones have their nets routed again
    [INFO FLW-0923] 589 new or resized cells placed, 1328 nets to reroute

Its detailed route took 28 minutes and ended with no violation (22,274, 1,239, 669, 55,
5, 5, 0). On the parasitics extracted after it, setup read -42.6 ps at SS on one
endpoint and hold -7.6 ps at SS and -3.0 ps at FF, on two endpoints each.

Sign-off of the first ECO result
--------------------------------

``signoff run signoff/dunlin_fec.toml -j 12 --record``, about 21 minutes, most of it in drc
(report kept in ``build/top7_eco1``)::

    SIGNOFF FAIL dunlin_fec (not signed off): 22 passed; failed: drc; open: routing, ir,
        lvs, parasitics, slack, clocks, electrical

drc failed only because its pending row had nothing left to cover: the deck found no
marker outside the stock rules in its 178 windows, where run top_route_5 had 73, and the
row was removed. What was still open:

- routing, lvs and parasitics: 8 leaf clock nets of the east band open at a register's
  clock pin (``clknet_leaf_105_clock_east`` and others, among the coded and payload
  registers), and 13 nets with partial parasitics. The ECO stage took the wires off the
  signal nets of resized cells only, so a resized register's clock pin, which moves with
  its new master, kept its old clock wire. The stage now reroutes their clock nets too
  (commit 136aa77).
- slack: setup -42.6 ps at SS (``u_fifo.read_index[1]`` to ``u_row.row_data[1]``);
  hold -7.6 ps at SS (``u_pass.pass_south[88]`` to ``u_pass.pass_out[88]``) and -3.0 ps
  at FF (a shift path between coded registers), two endpoints each.
- electrical: 125 pins over the 320 ps slew limit at SS, the worst 845 ps at
  ``wire3339/A``. Repair in the ECO round buffers long nets that cross a slice, and the
  legalizer carries each new buffer from over the slice to the nearest row: ``wire13940``
  drives ``wire3339`` in the north band from the south band, 190 um away.
- clocks: registers at ports up to 83.1 ps from the mean arrival at SS (666 of 2,095;
  ``u_pass.pass_south[242]`` at 412 ps against a mean of 495 ps), and 81 FIFO clock pins
  over the 60 ps slew limit at TT (112.1 ps, ``u_fifo.g_entry[5]``). The ten padded
  leaves did not reach the routed tree's spread: the south band's tree comes out early
  against the others once routed.
- ir: the ``tool:`` row, retried with signoff 1.6d (4.19%, the same figure).

The ECO stage again, with the clock nets
----------------------------------------

The stage ran a third time on the same routed database, with the flow files of commit
136aa77, in ``build/dunlin_fec`` (the run's folder, moved there before the first
sign-off). Its repairs were the same as in the second try (389 slew buffers, 589 hold
buffers); the clock nets of the changed cells raised the nets to reroute to 1,126 and
1,397. The detailed route took 30 minutes and ended with no violation (23,758, 1,249,
598, 50, 15, 14, 14, 0)::

    [INFO FLW-0924] after the ECO rounds: worst setup -28.6 ps, worst hold -7.9 ps at SS
    [INFO FLW-0924] after the ECO rounds: worst setup 246.9 ps, worst hold -5.2 ps at FF

The folder had moved after the run's tech file was written, so the first GDS merge
found no LEF for the partitions ("Macro not found in LEF file: fec_slice - creating dummy
macro") and a sign-off started on it found the mirrored slices out of place. It was
stopped, the tech file was written again in place and the GDS merged again. A build from
a clean checkout writes the tech file in its own folder and does not meet this.

Sign-off
--------

``signoff run signoff/dunlin_fec.toml -j 12 --record`` on the final database, about 22
minutes, most of it in drc. The pending list had been updated from the first ECO
result's sign-off: the DRC row removed, which that run showed clear, and the rows for
routing, parasitics and LVS, whose misses were the open clock nets that the third ECO
try rerouted. A sign-off started before that update was stopped, as was the one on the
GDS merged without the partitions' LEF (above)::

    SIGNOFF OPEN dunlin_fec (not signed off): 26 passed; open: ir, slack, clocks,
        electrical; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_5
     - top_route_7
   * - Setup at SS (worst register endpoint)
     - -14.4 ps, 7 endpoints
     - -28.6 ps, 1 endpoint (``u_fifo.read_index[1]`` to ``u_row.row_data[1]``)
   * - Setup at SS (``scan_out`` in func)
     - -173.3 ps
     - met
   * - Hold
     - -7.4 ps at FF, 4 endpoints
     - -7.9 ps at SS (2), -1.5 ps at TT (2), -5.2 ps at FF (15)
   * - Slew over 320 ps at SS
     - 86 pins
     - 119 pins (worst ``wire4059/A``, 860 ps)
   * - Port-register skew at SS
     - 60.4 ps, 68 registers
     - 76.1 ps, 783 registers (48.5 ps at TT, 31)
   * - Clock slew at TT
     - 95.0 ps, 40 pins
     - 111.9 ps, 79 pins (``u_fifo.g_entry[5]``)
   * - Router violations and opens
     - 165 and 9 opens
     - none (routing passes)
   * - LVS
     - 18 shorts, 9 opens
     - pass
   * - DRC markers outside the stock rules (178 windows)
     - 73
     - none
   * - Sign-off IR drop (VDD)
     - 4.19%
     - 4.19%

The coded strip cleared the south-east corner: routing, parasitics, DRC and LVS now
pass. What is left:

- slack: one setup endpoint on the FIFO's read select into the row registers, and hold
  on two pass-through paths at SS and fifteen endpoints at FF, after one ECO round whose
  own last look read the same figures. A second round (``ECO_ROUNDS = 2``) was not run.
- electrical: the ECO round's repair buffers on nets that cross a slice are legalized
  into the nearest band: ``wire13851`` in the north band at x = 246 um drives
  ``wire4059`` in the east column 200 um away, and ``wire13914`` in the south band drives
  ``wire3309`` in the north band. The repair has to keep its buffers off the slices, or
  be left to the stage before routing, where the bands' rows are known.
- clocks: the south band's routed tree comes out early against the others (the
  pass-through's input registers at 412 ps against a mean of 488 ps at SS), and the
  FIFO entries' gated trees give 79 clock pins over the slew bar at TT. Padding at
  placement (10 leaves) did not reach the routed spread.
- ir: the ``tool:`` row, unchanged.

Own checks
----------

On the same outputs:

- ``scripts/scan_shift.sh dunlin_fec``: ``SCAN SHIFT PASS dunlin_fec`` on the final netlist.
- ``scripts/count_cells.tcl``: 120,084 cells as placed against 121,000 (top 39,059 own).
- ``scripts/check_slvt.tcl``: the top's SLVT share is 470 of 39,059 cells, 1.2%.
- ``make ir-dunlin_fec``: ``top IR: PASS VDD 0.825%, VSS 0.778% (at most 1.0%)``, the worst
  load ``wire5121``, a buffer on the east band's clock trunk in the north band. With the
  slice's own drop (``scripts/check_ir.py``): 1.582% VDD and 1.451% VSS against 3%.
- ``scripts/flat_timing.py --top dunlin_fec``: ``FLAT TIMING FAIL`` on the top's own misses
  alone (setup -28.6 ps at SS, hold -7.9 ps at SS and -5.2 ps at FF, the sign-off figures).
  Every net has parasitics, and every partition passes inside: hold inside the slices
  reads +6.1 ps at FF flat against +5.9 ps alone.
- ``make check-floorplan-dunlin_fec`` on the placed database: ``floorplan: 0 failed, 0
  open`` (channels, pins, outline, layers, eight complete chains, 8,916 scan flops).
- ``make late-trial``: with the late change's budgets the client inputs keep 104.2 ps
  and the coded outputs 238.5 ps at SS, and every coded driver stands within 89.8 um of
  the east edge (174.2 ps and 328.5 ps with the present budgets).

Not run
-------

- A second ECO round, and a clock ECO that pads early leaves on extracted parasitics.
- The move of the ``scan_out`` buffers in the stitch script itself (it is made in the
  ECO stage).
