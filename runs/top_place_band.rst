Top level: placement timing in the north band
=============================================

These runs placed the top again (``NUM_CORES = 4``) on the synthesis and views of run
top_grt_seq_pins: the routed sequencer's abstract with its crossbar pins spread over both
edges, and the slice's view from its clock-tree database. Slack is the slow corner's,
with ideal clocks and placement parasitics, before any timing repair. The placements
that met timing were then routed globally in a session of their own.

Cause
-----

Run top_grt_seq_pins missed setup by 212 ps on the FIFO's read select into the row
registers of lane 0, and by up to 179 ps on ``scan_out``::

    Startpoint: u_fifo.read_index[1]$_SDFFE_PN0P_
    Endpoint: u_row.row_data[21]$_SDFF_PN0_
         3   22.5   19.0   67.6  747.5 v wire2133/Y (BUFx12f_ASAP7_75t_L)
         1   22.0  206.9  112.5  931.5 v _30138_/Y (OR3x1_ASAP7_75t_L)
                             -212.4   slack (VIOLATED)

    Endpoint: scan_out[6] (output port clocked by core_clk)
         1   64.9  319.0  134.8  366.2 ^ output2089/Y (BUFx2_ASAP7_75t_L)
                  1034.2  326.2  692.3 ^ scan_out[6] (out)
                             -179.3   slack (VIOLATED)

The read select is not slow in itself: every failing row register was in lane 0
(bits 1 to 25), above S0. There the pass_out region, a 7.56 um strip, took 946 um2 of the
2,600 um2 of north-band rows for 171 um2 of registers. The placer keeps every other
cell out of a region, so the band left for the FIFO and the row registers of these two
lanes was fuller than the target density of 0.45, and the placer spread them into the
west margin, the east column and the south band. All seven FIFO entries of bit 21 and
its row register were in the south band, 190 um from the slice's ``row_data[21]`` pin
and the read select at the top (x and y in um)::

    u_fifo.read_index[1]$_SDFFE_PN0P_        211.1   209.8 SDFHx1_ASAP7_75t_L
    u_fifo.g_entry[0].data[21]$_DFF_P_        17.6    21.9 SDFHx1_ASAP7_75t_L
    u_fifo.g_entry[4].data[21]$_DFF_P_       144.6    15.1 SDFHx1_ASAP7_75t_L
    u_row.row_data[21]$_SDFF_PN0_            147.7    15.7 SDFHx1_ASAP7_75t_L

``scan_out`` leaves S3 at the east end of the north band for pins on the west edge. The
port has no slew limit of its own, so repair_design left the port buffer to drive all
of the 330 um.

Runs
----

Timing-driven placement removes the synthesis buffers before it starts. Run
top_place_unbuffer did only that, with placement by wire length as before. repair_design
then drove the read select through a chain of 23 buffers along the band::

    [INFO RSZ-0026] Removed 1950 buffers.
    28   29.8   84.6   89.4   89.4 v u_fifo.read_index[1]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
    25   24.8   28.3   52.7  142.1 v load_slew5022/Y (BUFx16f_ASAP7_75t_L)
    30   30.0   28.9   49.0 1202.8 v load_slew4997/Y (BUFx16f_ASAP7_75t_L)
                             -456.8   slack (VIOLATED)

Run top_place_density60 raised the target density to the platform's 0.60, to hold the
band's logic together. The coded_out region then did not converge: routability
inflation filled it to its target, and its overflow swung between 0.4 and 0.96. It was
stopped after 2,500 iterations::

      2550 |   0.6597 |  6.307163e+05 |   +1.49% |  4.38e-08 |  (coded_out)
      2560 |   0.5958 |  6.339413e+05 |   +0.51% |  6.45e-08 |  (coded_out)

Fix
---

The flow keeps the synthesis buffers and the density, and makes two changes:

- The pass_out strip (``PASS_OUT_STRIP``) is shallower than the other strips. Run
  top_place_band tried 3.78 um and run top_place_strip54 5.4 um, which the flow now
  uses. The pass_out registers fill 25% of the 5.4 um strip (18% of the 7.56 um one).
- ``port_repeaters.tcl`` cuts every output wire longer than 100 um into equal spans with
  a BUFx12f at each joint, before repair_design. In run top_place_strip54 it put 2
  repeaters on each ``scan_out`` bit, whose port buffer was placed about 100 um from S3,
  and 1 on each status output and on ``coded_mode`` and ``coded_sof`` (43 in all). On the
  placement of top_grt_seq_pins this took ``scan_out[6]`` to +4 ps, against -126 ps
  with a BUFx4 every 50 um.

Run top_place_strip54::

    worst slack max 38.95
    tns max 0.00
    scan_out[5] (output)                  513.00  474.05   38.95 (MET)
    u_row.row_data[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  890.76  747.08  143.69 (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - FIFO entries outside the north band
     - Row registers outside the north band
   * - top_grt_seq_pins
     - before
     - -212.4
     - -1,871.6
     - -9.1
     - 410
     - 80
   * - top_place_unbuffer
     - synthesis buffers removed
     - -456.8
     - -42,882.1
     - -12.8
     - 379
     - 58
   * - top_place_density60
     - target density 0.60
     - stopped
     -
     -
     -
     -
   * - top_place_band
     - pass_out strip 3.78 um, output repeaters
     - +41.7
     - 0
     - -13.8
     - 137
     - 31
   * - top_place_strip54
     - pass_out strip 5.4 um, output repeaters
     - +39.0
     - 0
     - -13.2
     - 191
     - 47

The worst endpoint of both fixed runs is ``scan_out[5]``. The worst path between
registers is still the read select into lane 0, now with 64.6 ps (3.78 um) and 143.7 ps
(5.4 um) to spare.

Global route
------------

Each placement was routed globally with ten congestion rounds, as top_grt_seq_pins_10
did with the placement before them. Run top_grt_strip54::

    M4              972459        277894           28.58%             9 /  0 / 7037
    M5              864888        218274           25.24%             1 /  6 / 2337
    M6             1099400        236831           21.54%             6 /  0 / 4395
    Total          6831291       1437919           21.05%            22 / 15 / 15354

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow
     - Wire length (um)
     - 2-D overflow by region (gcell edges)
   * - top_grt_seq_pins_10
     - top_grt_seq_pins
     - 14,713
     - 954,573
     - 842: north band 297, south band 246, S0 158, S1 101
   * - top_grt_strip54
     - top_place_strip54
     - 15,354
     - 913,651
     - 592: north band 243, south band 167, S1 92, S0 52
   * - top_grt_band
     - top_place_band
     - 16,086
     - 901,216
     - 607: north band 260, south band 187, S1 102, S0 26
   * - top_grt_north22
     - top_place_north22 (3.78 um strip, north band 22 um, die 361.152 x 228.960 um)
     - 19,621
     - 891,615
     - 356: south band 226, north band 66, S1 26, S3 21
   * - top_grt_north24
     - top_place_north24 (3.78 um strip, north band 24 um, die 361.152 x 231.120 um)
     - 18,666
     - 888,453
     - 271: south band 232, S3 23, S1 7, north band 3

With the FIFO back in the band the wire length falls, and so does the 2-D overflow over
S0, where the displaced registers' wires had crossed. The overflow after layer
assignment rises, mostly on M4 and M6, the band's east-west layers, since the band now
carries more of its lanes' local wiring beside the payload's 512 nets and the crossbar's
pin escapes. The deeper the pass_out strip, the less it rises: 4% at 5.4 um, 9% at 3.78
um. With two rounds the 3.78 um placement gave 18,039 (run top_grt_band_2), against
16,397 for top_grt_seq_pins, so the rise is not the ten rounds' noise alone.

A taller north band (runs top_place_north22 and top_place_north24, with the 3.78 um
strip) met timing by 42.8 and 24.3 ps, and cleared most of the band's own 2-D overflow,
but the overflow after layer assignment rose to 19,621 and 18,666, mostly on M5 and M7.
Why is not known. The band stays at the plan's 20 um.

Ten rounds leave the router far from its best, so these counts compare runs and do not
predict detailed routing.

Present synthesis
-----------------

Run top_place_head took the flow of this fix through synthesis again, on the RTL of the
day (which now arms its checks after reset) and the same views. Global placement then
needed 17 routability rounds and 4,862 iterations, against 5 and 1,794 in
top_place_strip54, and ``scan_out`` missed again, since the placer had left the port
buffer, a BUFx2, 388 um from the pin of ``scan_out[6]``::

     1   26.2  167.3  108.9  355.3 ^ output2089/Y (BUFx2_ASAP7_75t_L)
     1   17.1   26.7  103.7  459.0 ^ port_repeater2132/Y (BUFx12f_ASAP7_75t_L)
                             -86.2   slack (VIOLATED)

``port_repeaters.tcl`` now gives the port buffer the repeaters' cell (run
top_place_head_drive, -33.4 ps), and moves it beside its own source, the slice's pin, so
that the spans are measured from there (run top_place_head_source). Both ran on the
global placement of top_place_head::

    [INFO FLW-0931] scan_out[6]: 3 repeaters over 310 um
    worst slack max 11.17
    tns max 0.00
    u_row.row_data[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  888.86  877.68   11.17 (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffer
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - top_place_head
     - as placed (BUFx2)
     - -86.2
     - -161.1
     - ``scan_out[6]``
   * - top_place_head_drive
     - BUFx12f, as placed
     - -33.4
     - -56.1
     - ``scan_out[6]``
   * - top_place_head_source
     - BUFx12f, beside the slice's pin
     - +11.2
     - 0
     - ``u_row.row_data[4]``, from the FIFO's read select

Its global route with ten rounds (run top_grt_head_source) leaves 14,983 overflows, 2%
more than top_grt_seq_pins_10, on 952,897 um of wire, with 537 gcell edges of 2-D
overflow (north band 202, S1 106, south band 88, S3 82, S0 55)::

    M4              972459        289535           29.77%             8 /  0 / 6911
    M6             1099400        249635           22.71%             6 /  0 / 3905
    Total          6831645       1501923           21.98%            20 / 17 / 14983

Not checked
-----------

- Global placement's convergence depends on small changes of the netlist: the
  routability rounds inflate the coded_out region's cells up to 2.5 times, and run
  top_place_head converged 138 iterations before the limit of 5,000. The cause is not
  found.

- The clock tree, timing repair and detailed routing have not run on the top, so the
  hold misses of up to 14 ps at the fast corner are not repaired yet.
- The views are those of run top_grt_seq_pins. The slice is being refloorplanned at 46%,
  which will change its outline and the top's die, and the sequencer's spread pins are
  still a proposal to its own floorplan.
- Strips between 5.4 and 7.56 um were not tried. Each run placed once, so how much of
  the differences is placement noise is not known.
- The shift mode was not timed.
