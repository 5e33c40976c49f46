Top level: clock tree and partition clocks
==========================================

These runs built the top's clock tree on one placement of the top (the present synthesis,
the routed slice's abstract of run slice_route_46 and a sequencer view with its crossbar
pins over the whole edges), each on a copy of the same placed database. Arrivals are the
mean of the early and late clock arrival at the slow corner, from the tree's own
estimate with placement parasitics, before timing repair.

Cause
-----

The partitions' clock pins are taken off the clock net before the tree is built, and the
tree builder then builds one tree for the top's registers. In run top_cts_first the
partitions were fed straight from the clock port. The tree builder put the seven FIFO
clock gates on a tree of their own, two buffers deep, so that the 3,591 FIFO registers
were clocked far ahead of the 5,325 others, and the partitions' registers came 46 to 240
ps before the top's::

    [INFO FLW-0942] Top registers at 587.2 ps (slow), partitions need at least 541.0 ps
    [INFO FLW-0945] slow u_seq: pin 146.4 + insertion 201.1 = 347.5 ps against the top's 587.2 ps (-239.7)
    [INFO RSZ-0046] Found 6377 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -373.708 | -435703.000 | u_output.check[239]$_DFF_P_/D

Run top_cts_skew padded every early branch of the tree with delay buffers, from the root
down, and fed each partition from the tree net that balanced it. The partitions came
within 37 ps, but the top's own registers still spread from 769 to 1,035 ps, with a mean
of 912 ps. A trace of the latest register's clock path shows why: the tree's sink region
is the whole die, its branch points fall over the partitions, where no buffer can stand,
and the legalized levels run between the bands and back::

    clkbuf_3_1_0_clk_regs      BUFx12_ASAP7_75t_L   640.4  (135,23)
    clkbuf_3_1_1_clk_regs      BUFx12_ASAP7_75t_L   736.3  (136,209)
    clkbuf_5_7_0_clk_regs      BUFx12_ASAP7_75t_L   821.1  (136,212)
    wire5099                   BUFx12f_ASAP7_75t_SL 959.7  (109,23)

Fix
---

The top's registers lie in a ring around the partitions, so each band gets a tree of its
own (``flow/dunlin_fec/pre_cts.tcl``). The clock sinks are sorted into the north band,
the east column and the south band, each band's sinks are moved to a tap buffer at their
centroid, and each tap is fed straight from the port by a trunk buffer. The tree builder
builds only the bands' and the clock gates' trees (``-clk_nets``). ``post_cts.tcl`` then
pads the early branches from the root down and feeds the partitions, as in
top_cts_skew. Run top_cts_bands::

    [INFO FLW-0915] north band: 1622 clock sinks on a tap at (146.1, 218.6) um
    [INFO FLW-0915] east band: 2677 clock sinks on a tap at (354.2, 112.0) um
    [INFO FLW-0915] south band: 1033 clock sinks on a tap at (127.0, 12.6) um
    [INFO FLW-0946] Branch balance pass 1: 178 delay buffers
    [INFO FLW-0944] slow: top registers from 460.2 to 541.7 ps, mean 490.5 ps
    [INFO FLW-0944] fast: top registers from 260.8 to 318.3 ps, mean 293.1 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Top registers, slow (ps)
     - Partitions against the top's mean (ps)
     - Hold before repair
   * - top_cts_first
     - stock, partitions fed from the port
     - mean 587, FIFO registers far ahead
     - -240 to -46
     - 6,377 endpoints, -373.7 ps
   * - top_cts_skew
     - stock with ``-balance_levels``, branches padded, partitions tapped
     - 769 to 1,035, mean 912
     - -37 to -5
     - 6,303 endpoints, -243.9 ps
   * - top_cts_bands
     - a tree for each band, branches padded, partitions tapped
     - 460 to 542, mean 491
     - -28 to +1
     - 6,565 endpoints, -89.5 ps

Hold
----

Hold repair in run top_cts_bands, at the partitions' margin of 10 ps, stopped at the
buffer limit of 40% of the instances with 13,362 hold buffers and -32.0 ps left on
``u_output.check[508]``, a check chunk from a slice. Every path between the top and a
partition has an uncommon clock path of about 490 ps on each side, so the 5% derates
alone ask for tens of ps of hold on each of them, and the scan paths between registers
of different clock gates ask for the rest. The flow now keeps partition feeds off the
port net, balances the partitions a second time once every feed loads its tap, repairs
hold to a margin of 4 ps, and lets repair add up to 60% of the instances.

Not checked
-----------

- The runs used the slice's abstract of run slice_route_46 and the sequencer's view of run
  top_grt_seq_pins, not the rebuilt partitions.
- Whether the bands' trees meet the clock slew limit at the typical corner was not read.
- Stitching the FIFO's scan chains by clock gate, which would remove most scan hold
  buffers, was not tried.
