Top level: first full sign-off
==============================

The routed top of run top_route_4 (``6_final.odb`` and ``6_final.gds``, with the partitions
of runs slice_rebuild and seq_pins_slew10) went through every check of the sign-off tool
(``signoff run signoff/dunlin_fec.toml``, about 25 minutes, most of it in drc). The run
was made to list every miss of the present layout, not to sign it off::

    SIGNOFF FAIL dunlin_fec (not signed off): 19 passed; failed: equiv, rtl, crossings, ir, drc, lvs, record;
        open: routing, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt

Function, coverage, mutants, gate-level simulation, power, placement, the grid's
structure, exceptions, the SDC and the levels check passed. The misses fall into four
groups.

Logic
-----

``equiv`` and ``rtl`` compare every partition input with the RTL in functional mode::

    fail macros: 8 of 1725 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...

The chains ran from ``scan_in[c]`` through the top's own flops into ``u_slice0``, so the
slice's scan inputs no longer carried the port as in the RTL, and an ``[[inserted]]``
entry can name only ports. The chains now run through the partitions first and end on the
top's flops, so only the ``scan_out`` ports are rewired (*Dunlin-FEC floorplan and
clocking*, Scan).

``crossings`` took the slices' fixed-zero check bits, which have no arc in the slice's
timing view, for asynchronous inputs of the top's check registers, and ``constrained``
found those 16 registers unconstrained::

    fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.check_chunk[96] (asynchronous) to u_output.check[96] (core_clk), ...

The SDCs now hold ``check_chunk`` bits 0, 32, 64 and 96 of every slice at 0 by case
analysis. A run of ``crossings``, ``constrained``, ``sdc`` and ``exceptions`` alone on the
same database then passed, and the pending row for the unconstrained registers was
removed.

Power
-----

``ir`` read 4.19% on VDD and 3.95% on VSS at every slice, against the top's 1%::

    fail drop/VDD: 4.1893 % (at most 1), 29.3 mV at u_slice3 (312.204, 117.18)

A static IR experiment of the project's own on the same database (OpenROAD's
``analyze_power_grid`` with the sign-off layer resistances, the M7 supply straps as
sources and the partitions' sign-off powers) gave the same 29.3 mV. Its resistor network
shows that the solver feeds each slice's 57.8 mA into one node row, at the centre height
of each of the slice's 11 M5 supply pins, and 28 of the 29 mV lie in the 2 um of M5 from
that row to the next M6 strap. With each slice's power spread over its height instead,
the slices' north rows, where the top had no M6 strap, dropped up to 404 mV through the
slices' own M5 pins, an upper bound since the slice's own grid is not in its abstract.
With M6 straps added over the whole slice the spread model dropped 1.5 mV (0.22%), while
the sign-off figure stayed at 4.19%. The grid now has those straps (*Dunlin-FEC floorplan
and clocking*, Power grid).

Routing and timing
------------------

``drc``, ``lvs`` and ``routing`` report the 700 violations that detailed routing left, as
93 shorts and spacing and bend errors, in two places: where the crossbar enters the north
band beside SEQ (x 128 to 135 um) and in the south-east corner, where the coded output
registers meet their pins (x 350 um, y 4 to 24 um)::

    fail rule/M4.AUX.3: 96 of 'M4 may not bend' at (129.97, 211.13) in dunlin_fec, ...
    fail shorts: 93 shorts: VDD to _00089_ to _00127_ to _00147_, ...

``slack``, ``clocks`` and ``electrical`` repeat the figures of the timing checks alone
(run record *Top level: routing on the rebuilt partitions*). Of the 2,450 hold misses at
FF, 1,089 are FIFO data inputs from the input registers, 1,150 are shift paths, most of
them between FIFO entries behind different clock gates, and the rest output ports. The
capture clock of the worst one reaches its register 62 ps later than the placement
estimate had it, on a gate's tree net of 15 leaf buffers over about 200 um (52.9 fF
estimated, 76.6 fF routed)::

    15   76.6   19.8   38.7  223.4 ^ clkbuf_1_1_1_u_fifo.g_entry[3].entry_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.0   16.1  137.8  361.2 ^ clkbuf_leaf_25_u_fifo_g_entry_3__entry_clk_skew1/Y (BUFx4_ASAP7_75t_L)

The worst setup path, the FIFO's read select, carries 40 to 80% more capacitance on its
long nets than the placement estimate that its repair used (23.2 against 41.9 fF on one).

``record`` failed because ``runs/signoff.csv`` has no row for the top yet. The run was not
recorded, since it was not to be signed off.

Not checked
-----------

- The run timed the partitions by their Liberty views; flat timing was not run.
- The IR experiment is not a sign-off figure: it left the top's own cells without power
  and ran on a scratch copy of the database.
