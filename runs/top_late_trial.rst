Top level: late change trial on run top_route_7
===============================================

Run top_late_trial made the late revision of the top (``make eco-late-dunlin_fec``) from
a copy of the finished database of run top_route_7, in a build folder of its own
(``BUILD_DIR``, with ``LATE_BASE_DIR`` pointing at the copy), with the flow files of
commit af40af8 and four threads. The partitions' revisions came from runs slice_late and
seq_late. The trial routed clean and was finished to a GDS, but the detailed router
rerouted 22 clock nets, which the late change does not allow, so the revision fails its
own report and is not a candidate for sign-off.

What moved
----------

The 516 ``coded_*`` pins left the south edge (M5, x = 281.76 to 365.21 um) for the east
edge on M4, at y = 1.164 to 84.588 um. Each pin stands as high above the south edge as a
pin of the old row stood west of the east edge, on the nearest M4 track, and the ports
take these places in their registers' order, eastmost register lowest. Every coded
port buffer stands within 89.8 um of the east edge. The 516 nets lost their wires and
were routed again (56,288 um of new global route).

Repair could resize or buffer only the 4,689 cells between the coded and client ports
and their registers, with every other cell and net held. Timed on placement estimates
after the move, neither bus had a setup, slew or capacitance miss, so no cell was added,
resized or moved.

Routing
-------

The first attempt, on two threads, stopped in its third round of detailed routing::

    [INFO DRT-0199]   Number of violations = 274.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_output.coded_data\[393\]$_SDFF_PP0_/SI does not have access point
    [WARNING FLW-0987] Detailed route stopped on pins without access point (...), routing again

The same scan input stopped the base's own ECO round (run record *Top level: coded strip,
chain ends and the ECO stage*). The retry starts the whole route over, about 45 minutes a
round on two threads, so the attempt was stopped. The signal nets of that register are
now routed again from the start (``LATE_FREE_CELLS``, four nets), and the second attempt,
on four threads, converged in 47 minutes:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Time
   * - 0
     - 5,952
     - 21 min
   * - 1
     - 285
     - 22 min
   * - 2
     - 144
     - 2 min
   * - 3
     - 13
     - 1 min
   * - 4
     - 0
     - 0.2 min

Timing of both buses
--------------------

Worst setup slack at SS with the revision's constraints (470 ps on ``client_*`` inputs
and ``coded_*`` outputs), by ``scripts/late_change_trial.tcl``:

.. list-table::
   :header-rows: 1

   * - Database
     - Client inputs (ps)
     - Coded outputs (ps)
   * - top_route_7, base pins, its SPEF
     - +104.2 (``u_fifo.client_ready``)
     - +238.5 (``coded_data[119]``)
   * - Pins moved, placement estimates
     - +123.5 (``u_fifo.client_ready``)
     - +184.6 (``coded_data[144]``)
   * - top_late_trial, routed and extracted
     - +103.6 (``u_fifo.client_ready``)
     - +71.7 (``coded_data[14]``)

The coded outputs lose 167 ps to the longer nets once routed and extracted, where the
placement estimate showed 54 ps, and keep 71.7 ps. Only the two buses were timed: the
rest of the top, hold and slew were not.

Cells disturbed and clock tree
------------------------------

From ``late_report.txt`` (``make eco-late-report-dunlin_fec``) and the frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Instances added, removed, resized, moved
     - 0, 0, 0, 0 of 39,064 (39,059 cells and 5 partitions), against at most 10%
   * - Pins moved
     - 516 (``coded_data`` 512, ``coded_mode`` 2, ``coded_sof``, ``coded_valid``)
   * - Clock cells, nets and sinks
     - 1,267, 1,151 and 8,921, the same cells in the same places with the same sinks
   * - Clock nets with other wires
     - 22 (fail)
   * - Register clock arrival at SS, min, mean, max (ps)
     - 438.4, 519.9, 602.9 before; 438.4, 520.1, 602.3 after; at most 3.45 ps apart
   * - Same at TT
     - 343.5, 395.5, 454.9 before; 343.5, 395.6, 454.4 after; at most 2.96 ps apart
   * - Same at FF
     - 277.6, 323.2, 369.4 before; 278.0, 323.3, 368.9 after; at most 2.62 ps apart
   * - Partition clock pins
     - within 0.2 ps of the base at every corner

The report ends::

    fail: 22 clock nets rerouted
    LATE REPORT FAIL dunlin_fec

The 22 nets are the north band's trunk and nets around the clock root (``clock_north``,
``clock_north_regs``, ``clknet_0_clock_north``, ``clknet_1_0__leaf_clock_north``), the
FIFO entries' gated clocks (``u_fifo.g_entry[*].entry_clk`` and their first tree nets,
12 nets), the east band's trunk and four of its tree nets (``clock_east``,
``clknet_1_0_0_clock_east``, ``clknet_1_1_0_clock_east``,
``clknet_4_4__leaf_clock_east``, ``clknet_leaf_107_clock_east``) and
``clknet_0_clock_south``. Many changed segments are pin accesses (M1 and the first via
at a pin) and short M2 pieces, and most lie far from the coded nets. The router's first
rounds report violations over the whole die (5,952 after round 0) and rip up what lies
in those windows, clock nets too, and nothing in the ECO stops it. Sign-off counts 653
nets rerouted against the 520 that the ECO freed.

``signoff run signoff/dunlin_fec_late.toml --only frozen,placement,goals`` on the trial
(folders given with ``-D``) took under two minutes::

    PASS  placement    4 of 4 items passed, 21 s
    PASS  frozen       6 of 6 items passed, 89 s
            note: pins: frozen.except allows 516 changes
    FAIL  goals        1 of 3 items passed, 0 s
            error bench_coded_bits_per_cycle: this run measured no figure bench_coded_bits_per_cycle; ...
            fail die_area_um2: 86250 (at most 83500)
            pass disturbed_share: 0 (at most 0.1)
    SIGNOFF FAIL dunlin_fec_late (not signed off): 2 passed; failed: goals; not run: ...

The frozen kinds compare the tree's cells, places and sinks, not its wires, so the
rerouted clock nets pass there and only the project's report shows them. The bench figure
is missing because the bench was not in the selection, and the die area is the base's
known miss (86,250 um2 against 83,500).

Not done and open
-----------------

- The clock nets must keep their wires. The way known to work is to route the changed
  nets in a session in which each clock net is a special net with its shapes as special
  wires, and to splice their wiring into the revision. It was not tried: one more route
  takes about 50 minutes on four threads.
- The full sign-off of the late top waits for the new base of the top. On this trial
  only placement, frozen and the goals were run.
- Hold, slew and the rest of the top's timing were not read on the revision, and the late
  top's timing views and hand-off were not made.
- The top's GDS was merged with the partitions' late GDS, and not checked by DRC or LVS.
- ``eco-late-report-dunlin_fec`` ran its base half from the target's own commands and its
  late half as the same four sessions in parallel, to save time. The partitions' reports
  ran as whole targets.
