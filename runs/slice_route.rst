Slice: clock tree and routing
=============================

These runs took the slice (RTL of commit d46b0cb, netlist of run slice_map_lvt) through
the clock tree and into global routing. The slice does not route yet. Slack is the flow's
own, at both corners with placement parasitics after the tree, and with global-route
parasitics in slice_grt.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Result
   * - slice_cts_stock
     - stock tree (BUFx24 only, clusters of 30 sinks 50 um across), SRAM clock pins
       on the net above their nearest leaf
     - over 1,900
     - RSZ-0060, hold still -62 ps; skew 226 ps
   * - slice_cts_early
     - BUFx4 to BUFx12, clusters of 20 sinks 20 um across, port leaves one buffer early,
       each SRAM clocked through its own BUFx8 from the register tree's root
     - 2,346
     - DPL-0036 on two input registers in the north band
   * - slice_band
     - SRAM stacks on the core's south edge, check pins below the column, rows to
       1.08 um from the SRAMs' ends
     - 2,826 (limit raised to 40%)
     - DPL-0036 on 63 hold buffers in the north band
   * - slice_band_50
     - as slice_band, core sized at 50% (55.836 x 177.120 um)
     - 2,425
     - legal; setup -59.7 ps, hold +9.1 ps
   * - slice_grt
     - global route of slice_band_50, five congestion iterations
     -
     - overflow 11,336
   * - slice_grt_adjust
     - layer adjustment 0.05 on M3 to M5 (0.25 on M2)
     -
     - overflow 3,884, none in the column
   * - slice_halo_8
     - no rows above the SRAMs (``MACRO_ROWS_HALO_Y = 8``)
     - 1,963
     - setup -17.2 ps, hold +8.7 ps; overflow 113
   * - slice_grt_60
     - slice_halo_8 through the flow's global route, 60 congestion iterations
     -
     - GRT-0116, overflow 153
   * - slice_halo_4
     - rows in the top 3.8 um of the band above the SRAMs
     - 2,473
     - setup -99.9 ps; overflow 8,401

Clock tree
----------

In slice_cts_stock the tree builder put the eleven clock gates on a tree of their own
and balanced it against the register tree only coarsely::

    [INFO CTS-0011]  Clock net "clk" for macros has 11 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 948 sinks.
     348.91 source latency row_parity_q$_DFF_P_/CLK ^
    -150.86 target latency gen_bank[3].u_gate.u_cell/CLK ^
     226.04 setup skew

The port registers in the north band were clocked 30 ps after the mean at the slow
corner and up to 57 ps after it at the fast corner. The SRAMs, hung straight on a tree
net, came 20 ps after the registers that write them, because their 25 fF clock pins and
wires slowed that net. Hold repair then needed about 45 ps on each of the 1,024 wd_in
pins and 60 to 90 ps on each input.

Fix. Smaller clock buffers and clusters took 23 ps off the skew. Each SRAM clock pin now
has a BUFx8 of its own next to it, fed from the register tree's root net, which clocks
the SRAMs about 45 ps ahead of their write registers at the fast corner. SRAM endpoints
that need hold repair fell from 244 to 54::

    [INFO FLW-0913] u_bank0.u_macro/clk buffered from clk_regs, 4 levels above a leaf 2.8 um away
    holdclass port_in    282 endpoints
    holdclass si         550 endpoints
    holdclass sram        54 endpoints

Feeding the port registers' leaves one buffer higher moved their mean about 25 ps ahead
at the slow corner, but leaves shared with other registers stay late. Moving the port
registers' own clock pins up instead overloaded the upper nets (skew 300 ps) and was
dropped. Freeing the delay cell HB4xp67 cut the buffer count, but its slow-corner delay
(84 to 92 ps) broke setup on the inputs by 31 ps, so it was dropped as well.

Input window
------------

Each input has a setup budget of 213 ps at the slow corner and must hold for 0 ps from
the mean clock arrival at the fast corner. With 5% derates on the clock network, the
uncertainty and the 10 ps margin, an input register clocked at the mean already needs
about 30 ps of delay, and every picosecond that the register is clocked after the mean
adds to it. The inputs took about 2,000 of the 2,425 hold buffers in slice_band_50, and
legalization then spread them far enough to break setup::

    worst slack max -59.69
    worst slack min 9.10
    row_data_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1162.53 1222.22  -59.69 (VIOLATED)
    gen_lane[2].u_subencoder.data_term_q[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1163.61  948.02  215.59 (MET)

Paths between registers keep over 215 ps. Only the 290 inputs fail.

North band
----------

The input registers and their hold buffers sit below the north pins. With the band at
4.0 um (two rows clear of the SRAMs' halo), legalization failed. The SRAM stacks now
stand on the core's south edge and the check pins below the column, so all the spare
height goes to the north band (22 rows). That was still short by 63 cells at 52%, and
legal at 50%, the low end of the specification's range.

Global route
------------

slice_grt ran the global router with five congestion iterations on slice_band_50::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              117294         63365           54.02%             9 /  1 / 4976
    M3              161963        141358           87.28%             1 /  7 / 3489
    M4              122388         36864           30.12%            10 /  1 / 2166
    M5              117347         78324           66.75%             1 /  4 / 705
    Total           518992        319911           61.64%            21 / 13 / 11336

Sorted by place, 5,716 of the overflow is horizontal over the SRAMs, where M5 is the only
layer and runs vertical, 2,774 is vertical over the SRAMs, 1,427 is horizontal in the
north band and 963 is vertical in the column, mostly between 60 and 100 um up, where
the read data of both stacks and the write data of the south banks cross. The column
is about 18 um wide and carries 1,070 SRAM pins and 2,400 um2 of cells at about 70%
local density. The router spills into the space over the SRAMs, which has no capacity
across.

Layer adjustments
-----------------

The platform derates every layer by 25%. M3 to M5 at 5% (slice_grt_adjust) took the
overflow to 3,884 in 18 s, and a further 0.1 on M2 with 30 iterations left it at 3,936::

    M2              117294         51568           43.96%             4 /  0 / 2424
    M3              203645        146532           71.95%             0 /  3 / 412
    M4              150438         31795           21.13%             4 /  0 / 978
    M5              144108         74555           51.74%             0 /  3 / 70
    Total           615485        304450           49.47%             8 /  5 / 3884

None of it is left in the column. 3,200 is over the north SRAMs, where the router runs
nets from the north band's corners down on M5 and then across the SRAM, where there is no
layer across, and 637 is across the north band itself::

    net31: hold2476/A(37.8,162.1) input32/Y(55.8,176.2)
    net1811: place1812/Y(54.1,174.0) _16343_/A(26.7,102.2) ...

The slice keeps the 5% adjustment on M3 to M5 (flow/fec_slice/fastroute.tcl).

North band over the SRAMs
-------------------------

The band above the SRAMs held the input buffers, the input registers and about 2,000
hold buffers, all of which connect to the column. With no rows above the SRAMs
(slice_halo_8), the port logic sits above the column, the band over the stacks carries
only the wires from the pins, and the hold buffers fell by a fifth, since the input
registers are no longer clocked from the band's long leaves::

    [INFO RSZ-0032] Inserted 1963 hold buffers.
    worst slack max -17.16
    worst slack min 8.68
    M3              204160        145394           71.22%             0 /  2 / 60
    M5              146382         81059           55.37%             0 /  1 / 49
    Total           619747        305398           49.28%             2 /  3 / 113

The 113 left are vertical, all at the column's top (160 to 170 um), where the port logic
meets the column. The flow's own global route with 60 congestion iterations (slice_grt_60)
ended with 153 and stopped::

    Total           619747        307664           49.64%             2 /  3 / 153
    [ERROR GRT-0116] Global routing finished with congestion. Keeping rows in the upper half of the band (slice_halo_4) brought the
spill back (overflow 8,401, setup -99.9 ps).

Not done
--------

No detailed routing, final database, abstract or sign-off run of the slice, since its
global route still overflows (153, at the column's top) and setup is 17 ps short after
the tree. The next steps, each to be judged at global route: fewer hold buffers on the
inputs (a first try that gave the input registers leaves of their own, aimed 25 ps ahead
of the mean, missed its aim at 176 ps for 132 ps and was dropped), a layer adjustment
below 5% on M3 and M5 at the column's top only, and spreading the port logic further
down the column.
